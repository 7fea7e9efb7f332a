# Rebuild of releases 1.0 to 2.1 against another build: the synthesized netlists and final
# DEFs must be equal byte for byte, and each GDS equal with its time stamps cleared.
# REFERENCE_BUILD names the build folder of the commit to compare with.

.PHONY: compare-builds compare-builds-bad

COMPARED = synth/lestes_orx.v eco/lestes_orx.def final/lestes_orx.gds \
  eco1/synth/lestes_orx.v eco1/final/lestes_orx.def eco1/final/lestes_orx.gds \
  eco2/synth/lestes_orx.v eco2/final/lestes_orx.def eco2/final/lestes_orx.gds \
  r2/build/synth/lestes_orx.v r2/build/eco/lestes_orx.def r2/build/final/lestes_orx.gds \
  eco3/tree/build/synth/lestes_orx.v eco3/final/lestes_orx.def eco3/final/lestes_orx.gds

compare-builds: $(addprefix build/,$(COMPARED))
	@test -n "$(REFERENCE_BUILD)" || { echo "compare-builds: set REFERENCE_BUILD to the other build folder"; exit 1; }
	@mkdir -p build/compare
	python3 scripts/compare_builds.py --reference $(REFERENCE_BUILD) --candidate build --report build/compare/report.txt

# A GDS with only new time stamps must pass, and one with a point moved by one unit
# must fail, alone.
compare-builds-bad: $(addprefix build/,$(COMPARED))
	rm -rf build/compare_bad
	for file in $(COMPARED); do mkdir -p build/compare_bad/$$(dirname $$file); \
	  ln -s $(CURDIR)/build/$$file build/compare_bad/$$file; done
	rm build/compare_bad/final/lestes_orx.gds build/compare_bad/eco2/final/lestes_orx.gds
	python3 tests/cases/compare_builds/alter_gds.py build/final/lestes_orx.gds build/compare_bad/final/lestes_orx.gds
	python3 tests/cases/compare_builds/alter_gds.py build/eco2/final/lestes_orx.gds build/compare_bad/eco2/final/lestes_orx.gds --move
	@if python3 scripts/compare_builds.py --reference build --candidate build/compare_bad > build/compare_bad/report.txt; then \
	  echo "compare-builds-bad: a moved point passed"; exit 1; fi
	@grep -q "^1.2  GDS .* DIFFERS" build/compare_bad/report.txt && grep -q "1 of 15 files differ" build/compare_bad/report.txt \
	  || { echo "compare-builds-bad: the check failed for another reason"; cat build/compare_bad/report.txt; exit 1; }
	@echo "compare-builds-bad: failed as expected, on the moved point alone"
