# Not part of the build: runs at commit 0e37678 with its original commands, kept as release 1.1's and 1.2's record
# There this file is flow/make/gds_layers.mk, and release 1.1's rebuild and revision B's layer check used it.

# Per-layer GDS digests: release 1.1's reference and the comparison of another GDS with it

# Any Python with the klayout module; the script fails without it
GDS_LAYERS = $(or $(PYTHON_EXE),python3) scripts/gds_layers.py
GDS_LAYERS_REFERENCE := eco/release_1.1_layers.tsv
GDS_LAYERS_GDS ?= $(BUILD_DIR)/final.gds
GDS_LAYERS_CLASS ?= all
GDS_LAYERS_DIR = $(BUILD_DIR)/gds_layers
GDS_LAYERS_TESTS = $(GDS_LAYERS_DIR)/tests

.PHONY: gds-layers-reference check-gds-layers test-check-gds-layers

# The GDS files are taken as they stand and are never make prerequisites, so that no target here
# can start the flow's stages again. A missing file fails in the script.

# The committed reference holds the digests of run r15's final.gds (release 1.1). This target is
# kept for the record: run on any other database, it replaces release 1.1's reference.
gds-layers-reference:
	@mkdir -p $(GDS_LAYERS_DIR)
	$(GDS_LAYERS) digest $(BUILD_DIR)/final.gds -o $(GDS_LAYERS_REFERENCE) 2>&1 | tee $(GDS_LAYERS_DIR)/reference.log

# Every layer for a rebuild of release 1.1, GDS_LAYERS_CLASS=base for a metal-only revision
check-gds-layers:
	@mkdir -p $(GDS_LAYERS_DIR)
	$(GDS_LAYERS) compare $(GDS_LAYERS_REFERENCE) $(GDS_LAYERS_GDS) --layers $(GDS_LAYERS_CLASS) 2>&1 | \
		tee $(GDS_LAYERS_DIR)/check_$(GDS_LAYERS_CLASS).log

# Arguments: copy, layer class, the exit status that compare must give, and a layer that it must
# report as changed (none for a copy that must pass)
define gds_layers_expect
	@log=$(GDS_LAYERS_TESTS)/$(1)_$(2).log; \
	$(GDS_LAYERS) compare $(GDS_LAYERS_REFERENCE) $(GDS_LAYERS_TESTS)/$(1).gds --layers $(2) > $$log 2>&1; status=$$?; \
	changed=$$(grep -E '^(differs|missing|extra) ' $$log | grep -v 'not compared' | awk '{print $$2}' | xargs); \
	echo "$(1).gds --layers $(2): exit $$status, changed: $${changed:-none}"; \
	if [ $$status != $(3) ]; then echo "compare gave exit $$status, not $(3)"; tail -5 $$log; exit 1; fi; \
	if [ "$(4)" = none ]; then [ -z "$$changed" ] || { echo "compare reported changed layers"; exit 1; }; \
	else echo " $$changed " | grep -q ' $(4) ' || { echo "compare did not report $(4)"; exit 1; }; fi
endef

# The copy with a cell moved by one site must fail on the base layers. The copy without one Metal2
# wire must pass them and fail on every layer. Inputs that cannot be read must give exit 2.
test-check-gds-layers:
	@rm -rf $(GDS_LAYERS_TESTS) && mkdir -p $(GDS_LAYERS_TESTS)
	$(GDS_LAYERS) plant moved $(GDS_LAYERS_GDS) -o $(GDS_LAYERS_TESTS)/moved.gds
	$(GDS_LAYERS) plant metal2 $(GDS_LAYERS_GDS) -o $(GDS_LAYERS_TESTS)/metal2.gds
	$(call gds_layers_expect,moved,base,1,Activ.drawing)
	$(call gds_layers_expect,metal2,base,0,none)
	$(call gds_layers_expect,metal2,all,1,Metal2.drawing)
	head -c 30000000 $(GDS_LAYERS_GDS) > $(GDS_LAYERS_TESTS)/truncated.gds
	$(call gds_layers_expect,truncated,base,2,none)
	sed '/^Activ\.drawing\t/s/\t[0-9a-f]*$$/\t0/' $(GDS_LAYERS_REFERENCE) > $(GDS_LAYERS_TESTS)/damaged.tsv
	! cmp -s $(GDS_LAYERS_REFERENCE) $(GDS_LAYERS_TESTS)/damaged.tsv
	@if $(GDS_LAYERS) compare $(GDS_LAYERS_TESTS)/damaged.tsv $(GDS_LAYERS_GDS) --layers base \
		> $(GDS_LAYERS_TESTS)/damaged.log 2>&1; [ $$? != 2 ]; then \
		echo "compare did not stop on the damaged reference"; cat $(GDS_LAYERS_TESTS)/damaged.log; exit 1; \
	fi; grep '^ERROR' $(GDS_LAYERS_TESTS)/damaged.log
	@echo "compare rejected every bad copy, as expected"
