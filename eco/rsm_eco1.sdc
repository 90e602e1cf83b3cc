# Release 1.1 adds no timing exception. The read-back goes through the geometry unit's table
# lookup, from the select register and the table to the read hold in one core cycle.
