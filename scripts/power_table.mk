# POWER TABLES
# Power by group, unit, clock domain and cell class, hold buffers by cause,
# flops that hold and clock gating, from a sign-off run folder. The layout
# database of the folder is read in OpenROAD, whose schema sign-off writes.
POWER_TABLE_DIR           = build/power_table
POWER_TABLE_OPENROAD     ?= openroad
POWER_TABLE_RUN           = python3 scripts/power_table.py --openroad $(POWER_TABLE_OPENROAD)
POWER_TABLE_GRADE        ?= build/signoff/$(DESIGN)_1200mhz
POWER_TABLE_GRADE_LABEL  ?= run R21 (make grade from a clean checkout of a72253c)
POWER_TABLE_LOWPOWER     ?= build/signoff/$(DESIGN)_lowpower
POWER_TABLE_LOWPOWER_LABEL ?=
POWER_TABLE_AREA         ?= build/signoff/$(DESIGN)_area
POWER_TABLE_AREA_LABEL   ?=

.PHONY: power-table-grade power-table-lowpower power-table-area power-table-image test-power-table

power-table-grade:
	$(POWER_TABLE_RUN) $(POWER_TABLE_GRADE) doc/power_table_grade.rst --title "Release 2.0 power" \
	  --label "$(POWER_TABLE_GRADE_LABEL)"

# Release 2.1 keeps its units in the cell names, so at least 90 % of the
# standard cells must land in a unit.
power-table-lowpower:
	@test -n "$(POWER_TABLE_LOWPOWER_LABEL)" || { echo "power table: FAIL name the run in POWER_TABLE_LOWPOWER_LABEL"; exit 1; }
	$(POWER_TABLE_RUN) $(POWER_TABLE_LOWPOWER) doc/power_table_lowpower.rst --title "Release 2.1 power" \
	  --label "$(POWER_TABLE_LOWPOWER_LABEL)" --min-attributed 90

power-table-area:
	@test -n "$(POWER_TABLE_AREA_LABEL)" || { echo "power table: FAIL name the run in POWER_TABLE_AREA_LABEL"; exit 1; }
	$(POWER_TABLE_RUN) $(POWER_TABLE_AREA) doc/power_table_area.rst --title "Release 2.2 power" \
	  --label "$(POWER_TABLE_AREA_LABEL)" --min-attributed 90

# The layout picture with the layout's buffers and unnamed cells in their
# units, as the unit table counts them. It goes to the build folder only.
POWER_TABLE_IMAGE_DEF   ?= $(GRADE_ECO_RESULTS)/6_final.def
POWER_TABLE_IMAGE_TITLE ?= release 2.0 layout by unit

power-table-image:
	@mkdir -p $(POWER_TABLE_DIR)
	QT_QPA_PLATFORM=offscreen $(IMAGE_VIEWER) -zz -rd def_file=$(POWER_TABLE_IMAGE_DEF) \
	  -rd png_file=$(abspath $(POWER_TABLE_DIR))/layout_units.png -rd title="$(POWER_TABLE_IMAGE_TITLE)" \
	  -rd lefs="$(IMAGE_LEFS)" -rd attribute=connectivity -r $(abspath flow/layout_image.py)

# FAILURE CASES
# The small run folder in tests/cases/power_table (its layout database is
# built from its DEF, and its grouping run's output is clocks_log.txt) must
# give expected.rst. Each case then damages a copy
# of the folder or of its limits file and must make the generator fail with
# every 'Expected:' line that it gives. '# Arguments:' adds options.
POWER_TABLE_CASE_DIR  = tests/cases/power_table
POWER_TABLE_CASES     = $(wildcard $(POWER_TABLE_CASE_DIR)/*.sh)
POWER_TABLE_CASE_OUT  = $(POWER_TABLE_DIR)/cases
POWER_TABLE_CASE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef fakeregfile_64x64.lef)
POWER_TABLE_CASE_RUN  = $(POWER_TABLE_RUN) --label "the test case" --title "Power of the test case"

test-power-table:
	@test -n "$(POWER_TABLE_CASES)"
	@rm -rf $(POWER_TABLE_CASE_OUT) && mkdir -p $(POWER_TABLE_CASE_OUT)
	@cp -r $(POWER_TABLE_CASE_DIR)/run $(POWER_TABLE_CASE_OUT)/run
	@cp $(POWER_TABLE_CASE_DIR)/clocks_log.txt $(POWER_TABLE_CASE_OUT)/run/power/clocks.log
	@POWER_TABLE_LEFS="$(POWER_TABLE_CASE_LEFS)" POWER_TABLE_DEF=$(POWER_TABLE_CASE_OUT)/run/layout/final.def \
	  POWER_TABLE_ODB=$(POWER_TABLE_CASE_OUT)/run/layout/final.odb \
	  $(POWER_TABLE_OPENROAD) -no_init -no_splash -exit $(POWER_TABLE_CASE_DIR)/final_odb.tcl > $(POWER_TABLE_CASE_OUT)/odb.log 2>&1 \
	  || { cat $(POWER_TABLE_CASE_OUT)/odb.log; echo "NOT BUILT: the layout database of $(POWER_TABLE_CASE_DIR)/run"; exit 1; }
	@$(POWER_TABLE_CASE_RUN) $(POWER_TABLE_CASE_OUT)/run $(POWER_TABLE_CASE_OUT)/power_table.rst \
	  --limits $(POWER_TABLE_CASE_DIR)/limits.toml > $(POWER_TABLE_CASE_OUT)/run.log 2>&1 \
	  || { cat $(POWER_TABLE_CASE_OUT)/run.log; echo "NOT PASSED: the undamaged run folder"; exit 1; }
	@diff $(POWER_TABLE_CASE_DIR)/expected.rst $(POWER_TABLE_CASE_OUT)/power_table.rst > $(POWER_TABLE_CASE_OUT)/expected.diff \
	  || { head -40 $(POWER_TABLE_CASE_OUT)/expected.diff; echo "NOT EXPECTED: the tables of the undamaged run folder"; exit 1; }
	@echo "passed $(POWER_TABLE_CASE_DIR)/run: $$(cat $(POWER_TABLE_CASE_OUT)/run.log)"
	@for case in $(POWER_TABLE_CASES); do \
	  name=$$(basename $$case .sh); dir=$(POWER_TABLE_CASE_OUT)/$$name; \
	  grep -q '^# Expected: ' $$case || { echo "NO EXPECTATION: $$case"; exit 1; }; \
	  rm -rf $$dir && mkdir -p $$dir && cp -r $(POWER_TABLE_CASE_OUT)/run $(POWER_TABLE_CASE_DIR)/limits.toml $$dir/; \
	  (cd $$dir && sh $(CURDIR)/$$case) || { echo "NO DAMAGE: $$case"; exit 1; }; \
	  if $(POWER_TABLE_CASE_RUN) $$dir/run $$dir/power_table.rst --limits $$dir/limits.toml \
	      $$(sed -n 's/^# Arguments: //p' $$case) > $$dir/run.log 2>&1; then \
	    echo "NOT CAUGHT: $$case passed"; exit 1; \
	  fi; \
	  sed -n 's/^# Expected: //p' $$case | while read -r expected; do \
	    grep -qF -- "$$expected" $$dir/run.log || { cat $$dir/run.log; echo "NOT CAUGHT: $$case ($$expected)"; exit 1; }; \
	  done || exit 1; \
	  echo "caught $$case: $$(grep -m1 'power table: FAIL' $$dir/run.log)"; \
	done
