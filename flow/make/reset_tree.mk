# Reset distribution between scan stitching and the clock tree

# Liberty's fanout limit, as on the clock tree
RESET_TREE_FANOUT := 8
RESET_TREE_BUFFERS := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
# Largest load of each buffer in fF, wire and pins at the slow corner. Each is the load at which the
# buffer's output transition reaches 0.25 ns from a 0.17 ns input in the slow Liberty tables (78 fF
# gives 0.26 ns on sg13g2_buf_2, and the larger sizes scale with their drive).
RESET_TREE_MAX_LOAD := 75 150 300
# Widest group (half perimeter, um) before a group of four or more is halved. On release 1.0's
# stitched database a group of eight carried 1.2 to 1.5 times its width in wire, so at 800 um it has
# 185 to 235 fF at the slow corner, and with eight sg13g2_buf_8 inputs (64 fF) it stays under that
# buffer's 300 fF. Groups of up to 8 at any width left a 1.2 ns stage near the top of the core reset
# tree and 0.55 ns of spread there. Halving at 800 um brought the spread to 0.38 ns.
RESET_TREE_MAX_SPAN := 800

export RESET_TREE_FANOUT RESET_TREE_BUFFERS RESET_TREE_MAX_LOAD RESET_TREE_MAX_SPAN

.PHONY: reset test-reset-tree
reset: $(BUILD_DIR)/reset.odb

$(BUILD_DIR)/reset.inputs: $(BUILD_DIR)/stitched.odb FORCE
	$(call record_inputs,$< flow/reset_tree.tcl flow/kit.tcl flow/rc.tcl flow/metrics.tcl $(SDC_FILE) \
		/opt/signoff/sdc.tcl $(KIT_VIEWS),RESET_TREE_FANOUT RESET_TREE_BUFFERS RESET_TREE_MAX_LOAD \
		RESET_TREE_MAX_SPAN BANNED_CELLS)

$(BUILD_DIR)/reset.odb: $(BUILD_DIR)/reset.inputs
	$(OPENROAD) flow/reset_tree.tcl 2>&1 | tee $(LOGS)/reset.log

# The stage must refuse a banned buffer, a tree over the fanout limit and a buffer too weak for its
# load. Each case runs in a folder of its own on the stitched database and must stop with its reason.
RESET_TEST_DIR := $(BUILD_DIR)/reset_test
RESET_TEST_CASES := \
	"banned|is banned|RESET_TREE_BUFFERS=sg13g2_buf_16 RESET_TREE_MAX_LOAD=300" \
	"fanout|breaks its max_fanout limit|RESET_TREE_FANOUT=16" \
	"weak|breaks its max_capacitance limit|RESET_TREE_BUFFERS=sg13g2_buf_1 RESET_TREE_MAX_LOAD=300"

test-reset-tree: $(BUILD_DIR)/stitched.odb
	@mkdir -p $(LOGS)
	@for case in $(RESET_TEST_CASES); do \
		IFS='|' read -r name reason settings <<< "$$case"; \
		log=$(LOGS)/reset_test_$$name.log; \
		if env $$settings BUILD_DIR=$(RESET_TEST_DIR)/$$name RESET_TREE_INPUT=$< \
			$(OPENROAD) flow/reset_tree.tcl > $$log 2>&1; then \
			echo "the reset tree stage passed the $$name case ($$settings)"; exit 1; \
		fi; \
		grep -m 1 -- "$$reason" $$log || { echo "the $$name case failed for another reason, see $$log"; exit 1; }; \
	done
	@echo "the reset tree stage rejected all three bad cases, as expected"
