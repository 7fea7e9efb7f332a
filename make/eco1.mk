# ECO 1 on the routed database of release 1.0: the patched sources, their synthesis, the
# netlist edits on the routed database, and the GDS, views and checks of the result

ECO1 = build/eco1
ECO1_PATCH = eco/eco1.patch
ECO1_RTL = $(patsubst rtl/%,$(ECO1)/src/rtl/%,$(RTL))

.PHONY: eco1-src

eco1-src: $(ECO1)/src/applied

# The patch applies to a copy of the frozen RTL and bench, so that the release 1.0 build
# keeps its own sources.
$(ECO1)/src/inputs.sha256: $(RTL) tb/lestes_orx_tb.sv $(ECO1_PATCH) FORCE
	$(call input_stamp,patch -p1)

$(ECO1)/src/applied: $(ECO1)/src/inputs.sha256
	rm -rf $(ECO1)/src/rtl $(ECO1)/src/tb
	mkdir -p $(ECO1)/src
	cp -r rtl tb $(ECO1)/src/
	cd $(ECO1)/src && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO1_PATCH) > patch.log \
	  || { cat patch.log; exit 1; }
	@grep -c "^patching file" $(ECO1)/src/patch.log | sed 's/^/eco1: patched files: /'
	touch $@
