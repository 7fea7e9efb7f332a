# Release 3.0, built in a tree of its own, build/r3, as release 2.0 is in build/r2. The
# tree links the project's files with the root rtl/ and tb/ as its sources, release 3.0's
# mode constraints in place of the earlier releases', and the scripts of flow/r3 over
# those of flow/r2 over those of flow/. Nothing of an earlier release is read or written
# in its build folder, build/r3/build.

R3 = build/r3
R3_BUILD = $(R3)/build
R3_LINKS = Makefile make scripts tests model eco doc signoff rtl tb
R3_CONSTRAINTS = func.sdc shift.sdc common.sdc
R3_TOOL_REPLACED = synth.tcl:synth_r2.tcl
R3_FLOW = $(sort $(notdir $(wildcard flow/*.tcl) $(wildcard flow/r2/*.tcl) $(wildcard flow/r3/*.tcl)))
R3_SETTINGS = R10_SRC=. FEED_POINTS=signoff/lestes_orx_r3.feed.toml FLOW_CHECK_OPTIONS="$(R2_FLOW_CHECK_OPTIONS)" \
  EQUIV_GATES=yes \
  CLOCK_REPORT_SPARES='spare_*' PLACE_EXTRA=flow/spares.tcl FLOW_COMMON='$(FLOW_COMMON) tools/wire_estimates.tcl'
R3_MAKE = $(MAKE) -C $(R3) $(R3_SETTINGS)
R3_CONFIG = signoff/lestes_orx_r3.toml
R3_SIGNOFF_FLAGS ?= --release

.PHONY: r3-tree r3-synth r3-place r3-final r3-early

# The tree's constraints/ holds 3.0's mode files under the names that the flow reads, and
# constraints/r3 for the path that they source from the project's root.
r3-tree:
	@mkdir -p $(R3_BUILD) $(R3)/tools $(R3)/flow $(R3)/constraints
	@for item in $(R3_LINKS); do ln -sfn $(CURDIR)/$$item $(R3)/$$item; done
	@rm -f $(R3)/tools/* $(R3)/flow/* $(R3)/constraints/*
	@for file in $(R3_CONSTRAINTS); do ln -s $(CURDIR)/constraints/r3/$$file $(R3)/constraints/$$file; done
	@ln -s $(CURDIR)/constraints/r3 $(R3)/constraints/r3
	@for file in $(notdir $(wildcard tools/*)); do ln -s $(CURDIR)/tools/$$file $(R3)/tools/$$file; done
	@for pair in $(R3_TOOL_REPLACED); do ln -sfn $(CURDIR)/tools/$${pair#*:} $(R3)/tools/$${pair%%:*}; done
	@for file in $(R3_FLOW); do \
	  if [ -f flow/r3/$$file ]; then ln -s $(CURDIR)/flow/r3/$$file $(R3)/flow/$$file; \
	  elif [ -f flow/r2/$$file ]; then ln -s $(CURDIR)/flow/r2/$$file $(R3)/flow/$$file; \
	  else ln -s $(CURDIR)/flow/$$file $(R3)/flow/$$file; fi; done

r3-synth: r3-tree
	$(R3_MAKE) synth

r3-place: r3-tree
	$(R3_MAKE) place picture

r3-final: r3-tree
	$(R3_MAKE) final

# sign-off's early checks on the placed DEF, from the project's root
r3-early: r3-place
	signoff run $(R3_CONFIG) --early $(R3_BUILD)/place/lestes_orx.def --out build/signoff-early-r3
