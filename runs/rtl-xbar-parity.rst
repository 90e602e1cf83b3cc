=============================================
Netlist against RTL: crossbar row parity bits
=============================================

After the pose refinement change (``runs/pose-refinement.rst``) the ``rtl`` check of ``make signoff`` at ``3b39874`` failed on two registers, ``u_update_xbar.in_addr[22]`` and ``[31]``, with ``[4]`` and ``[13]`` undecided. The check's ``points.txt``::

   unmatched registers u_update_xbar.in_addr[22]
   unmatched registers u_update_xbar.in_addr[31]
   undecided registers u_update_xbar.in_addr[13]
   undecided registers u_update_xbar.in_addr[4]

Cause
=====

The four bits are bit 4 of the four 9-bit slot addresses, the lowest bit of the map row. A lane puts the share whose Doppler bin has parity ``pd`` into slot ``2 pd + pr`` (``rsm_lane``: ``pick[n] = n ^ {dbin[0], bin[0]}`` with ``row_low = dbin`` and ``row_high = dbin + 1``), so bit 4 of slot ``n`` is always ``n[1]``: 0 in slots 0 and 1, 1 in slots 2 and 3. Synthesis is hierarchical. Inside the lane it found the constant and removed ``upd_addr[4]``, ``[13]``, ``[22]`` and ``[31]``, but the crossbar's copies in ``in_addr`` stayed as flops in ``1_2_yosys.v`` (``\in_addr[22]$_DFF_P_`` and the others, present in ``final.odb``). The check reads the RTL flat, so on its side the four flops hold constants and were removed, and the netlist's flops had no partner (constant 1) or no proof (constant 0).

Fix
===

``rsm_update_xbar`` registers 8 bits a slot (row bits 4 to 1 and the word) and rebuilds the 9-bit bank address with ``pd`` as bit 4, which is the parity that the slot carries by construction. An assertion (``a_row_parity``) checks in every simulation that a valid slot's bit 4 equals the slot's ``pd``. The lane is unchanged, so the addresses at the banks are bit for bit the same.

Runs
====

- ``signoff run signoff/rsm.toml --only lock,design,bench``: PASS, bench 14 of 14, iteration 17,648 cycles.
- ``make floorplan``, then ``signoff run signoff/rsm.toml --only design,rtl -D stage=floorplan``: ``rtl`` 7 of 8 items, and the only failing item was the stale pending row (``nothing fails under the pending row rsm:rtl:registers``).

The pending row ``rsm:rtl:registers`` was removed. The check still rests 598 of 39,416 compare points on 20,000 random cycles (the lane's ``correction6`` and ``doppler_position10`` words and others), as it did before this change.
