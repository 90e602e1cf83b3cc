ECO1_BUILD := $(CURDIR)/build/eco1
ECO1_SRC := build/eco1/src
ECO1_CONFIG := signoff/rsm_eco1.toml

.PHONY: eco1-src eco1-bench

# patched copy of the sources
eco1-src:
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r rtl tb $(ECO1_SRC)/
	@patch -p1 -s -d $(ECO1_SRC) < eco/rtl.patch
	@if [ -s eco/tb.patch ]; then patch -p1 -s -d $(ECO1_SRC) < eco/tb.patch; fi
	@python3 eco/design.py design.json $(ECO1_SRC) > build/eco1/design.json
	@echo "eco1-src: patched copy in $(ECO1_SRC)"

eco1-bench: eco1-src
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out build/signoff-eco1-bench
