# ----------------------------------------------------------------------
# checks.mk    Spare pool and mask checks of a metal-only change
# ----------------------------------------------------------------------

ECO_DEF        := $(ECO_FLOW)/final/$(TOP).def
ECO_GDS        := $(ECO_FLOW)/final/$(TOP).gds
ECO_CHECKS     := $(ECO)/checks
ECO_SPARE_LIST := $(ECO)/views/$(TOP).spares.csv
ECO_MASKS      := $(ECO)/masks.txt
MASK_CASES     := $(ECO_CHECKS)/mask_list

.PHONY: eco-spare-list eco-check-spares eco-check-spares-bad eco-masks eco-masks-bad

# ======================================================================
# Spare cells
# ======================================================================

# Hand-off list of the spare cells, with the used ones marked
$(ECO_SPARE_LIST): $(ECO_DEF) $(ECO_CHANGES) flow/spare_list.py checks/check_spares.py flow/spare_mix.txt
	mkdir -p $(dir $@)
	$(PYTHON) flow/spare_list.py $(ECO_DEF) --changes $(ECO_CHANGES) -o $@

eco-spare-list: $(ECO_SPARE_LIST)

# The spares of the change list are used, and every other spare is still
# tied and open.
eco-check-spares: $(ECO_SPARE_LIST) $(ECO_CHANGES) checks/check_spares.py
	mkdir -p $(ECO_CHECKS)
	$(PYTHON) checks/check_spares.py $(ECO_DEF) --list $(ECO_SPARE_LIST) --changes $(ECO_CHANGES) \
	  > $(ECO_CHECKS)/check_spares.txt || { cat $(ECO_CHECKS)/check_spares.txt; false; }
	cat $(ECO_CHECKS)/check_spares.txt

# The cases come from tests/cases/spares/make_cases.py, which
# check-spares-bad compares with the committed files. The listed change
# must pass, and a spare used but not listed must fail. A used spare flop
# whose gate is opened onto its own tie-high net must pass, and one whose
# gate is moved onto a unit's enable must fail.
eco-check-spares-bad: checks/check_spares.py $(SPARE_CASES)/eco_changes.txt \
                      $(SPARE_CASES)/eco_opened_changes.txt $(SPARE_CASES)/eco_unit_enable_changes.txt
	mkdir -p $(ECO_CHECKS)
	$(PYTHON) checks/check_spares.py $(SPARE_CASES)/eco_used.def --list $(SPARE_CASES)/spares.csv \
	  --changes $(SPARE_CASES)/eco_changes.txt > $(ECO_CHECKS)/spares_used.txt \
	  || { cat $(ECO_CHECKS)/spares_used.txt; false; }
	grep -q 'PASS  change list .*: 7 of 7 pins on their listed nets, new nets 2, used spares 3' \
	  $(ECO_CHECKS)/spares_used.txt
	! $(PYTHON) checks/check_spares.py $(SPARE_CASES)/eco_unlisted.def --list $(SPARE_CASES)/spares.csv \
	  --changes $(SPARE_CASES)/eco_changes.txt > $(ECO_CHECKS)/spares_unlisted.txt
	cat $(ECO_CHECKS)/spares_unlisted.txt
	grep -q 'FAIL  spare changes listed .*spare_c001_inv_0/A on net q_core_reg_0 not in the change list' \
	  $(ECO_CHECKS)/spares_unlisted.txt
	$(PYTHON) checks/check_spares.py $(SPARE_CASES)/eco_opened.def --list $(SPARE_CASES)/spares.csv \
	  --changes $(SPARE_CASES)/eco_opened_changes.txt > $(ECO_CHECKS)/spares_opened.txt \
	  || { cat $(ECO_CHECKS)/spares_opened.txt; false; }
	grep -q 'PASS  spare gate enables .*, 1 opened onto their own tie-high by the change list' \
	  $(ECO_CHECKS)/spares_opened.txt
	! $(PYTHON) checks/check_spares.py $(SPARE_CASES)/eco_unit_enable.def --list $(SPARE_CASES)/spares.csv \
	  --changes $(SPARE_CASES)/eco_unit_enable_changes.txt > $(ECO_CHECKS)/spares_unit_enable.txt
	cat $(ECO_CHECKS)/spares_unit_enable.txt
	grep -q 'FAIL  spare gate enables .*spare_g00_cgate_0/GATE moved onto net q_core_reg_2 .*only its own tie-high net spare_g00_hi_0 opens it' \
	  $(ECO_CHECKS)/spares_unit_enable.txt

ci: eco-check-spares-bad

# ======================================================================
# Masks
# ======================================================================

# Hand-off list of the masks that differ from the base. A list with a
# base layer or a moved cell fails and is not kept.
$(ECO_MASKS): $(BASE_GDS) $(ECO_GDS) checks/compare_masks.py
	$(PYTHON) checks/compare_masks.py $(BASE_GDS) $(ECO_GDS) --top $(TOP) --threads $(THREADS) \
	  > $@.new || { cat $@.new; false; }
	mv $@.new $@
	cat $@

eco-masks: $(ECO_MASKS)

# Copies of the base GDS: itself lists no mask, one more Metal2
# rectangle lists Metal2 alone and passes, and one moved cell fails.
eco-masks-bad: $(BASE_GDS) checks/compare_masks.py tests/cases/mask_list/make_cases.py
	rm -rf $(MASK_CASES)
	mkdir -p $(MASK_CASES)
	$(PYTHON) tests/cases/mask_list/make_cases.py $(BASE_GDS) --out $(MASK_CASES) --top $(TOP)
	$(PYTHON) checks/compare_masks.py $(BASE_GDS) $(BASE_GDS) --top $(TOP) --threads $(THREADS) \
	  > $(MASK_CASES)/same.txt || { cat $(MASK_CASES)/same.txt; false; }
	grep -qx 'MASKS none' $(MASK_CASES)/same.txt
	$(PYTHON) checks/compare_masks.py $(BASE_GDS) $(MASK_CASES)/metal2_rectangle.gds --top $(TOP) \
	  --threads $(THREADS) > $(MASK_CASES)/metal2_rectangle.txt || { cat $(MASK_CASES)/metal2_rectangle.txt; false; }
	cat $(MASK_CASES)/metal2_rectangle.txt
	grep -qx 'MASKS Metal2' $(MASK_CASES)/metal2_rectangle.txt
	! $(PYTHON) checks/compare_masks.py $(BASE_GDS) $(MASK_CASES)/moved_cell.gds --top $(TOP) \
	  --threads $(THREADS) > $(MASK_CASES)/moved_cell.txt
	cat $(MASK_CASES)/moved_cell.txt
	grep -q 'FAIL  placement .* 1 moved, 0 added, 0 removed' $(MASK_CASES)/moved_cell.txt
	grep -q 'FAIL  base layers .*Activ.drawing' $(MASK_CASES)/moved_cell.txt
	rm -f $(MASK_CASES)/*.gds
