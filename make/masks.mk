# Mask comparison of two GDS files of the block, for a metal-only ECO: the device layers
# and the contacts must be equal.

.PHONY: masks-check masks-check-bad

MASKS_REFERENCE ?= build/r2/build/final/lestes_orx.gds
MASKS_CANDIDATE ?= build/eco3/final/lestes_orx.gds
MASKS = build/masks

masks-check:
	@mkdir -p $(MASKS)
	$(PYTHON_EXE) scripts/compare_masks.py --reference $(MASKS_REFERENCE) --candidate $(MASKS_CANDIDATE) \
	  --top lestes_orx --report $(MASKS)/report.txt

# A standard cell moved by 1 um must fail on a base layer, and the check must have run.
masks-check-bad:
	@mkdir -p $(MASKS)
	$(PYTHON_EXE) tests/cases/masks_bad/move_cell.py $(MASKS_REFERENCE) $(MASKS)/moved.gds
	@status=0; $(PYTHON_EXE) scripts/compare_masks.py --reference $(MASKS_REFERENCE) --candidate $(MASKS)/moved.gds \
	    --top lestes_orx --report $(MASKS)/moved_report.txt > $(MASKS)/moved.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ]; then echo "masks-check-bad: a moved cell passed"; exit 1; fi; \
	  if [ $$status -ne 1 ]; then echo "masks-check-bad: the comparison did not run"; cat $(MASKS)/moved.log; exit 1; fi
	@grep -Eq "^compare masks: FAIL, .*(Activ|GatPoly|Cont)\." $(MASKS)/moved_report.txt \
	  || { echo "masks-check-bad: the check failed for another reason"; cat $(MASKS)/moved_report.txt; exit 1; }
	@echo "masks-check-bad: failed as expected"
