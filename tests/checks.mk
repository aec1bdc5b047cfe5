# Netlist, scan and reset checks

FAULTS_DIR = $(BUILD)/checks/faults
LANES_DIR = $(BUILD)/lanes
LANES_PENDING ?= tests/lanes/pending

.PHONY: equivalence scan-shift reset-xcheck fault-checks lanes

# Prove each level's last netlist against the RTL
# The levels run one after the other, and both run when the first fails.
equivalence:
	@status=0; \
	for level in mlp_slice mlp_engine; do tools/equivalence.sh $$level || status=1; done; \
	exit $$status

# Shift through every chain of both levels
scan-shift:
	@status=0; \
	for level in mlp_slice mlp_engine; do tools/scan_shift.sh $$level || status=1; done; \
	exit $$status

# Look for unknown outputs of the engine around reset
reset-xcheck:
	tools/reset_xcheck.sh

# Lint, elaborate and run the engine with two-lane slices
# The four-lane copy must pass every step, which shows that the copy and
# the judging work. Each two-lane step that fails must stand in the
# pending list with its cause, and a listed step that passes fails.
lanes:
	@mkdir -p $(LANES_DIR)
	@status=0; \
	for count in 4 2; do \
	  tools/lanes.sh $$count > $(LANES_DIR)/lanes$$count.log 2>&1; \
	  python3 tests/lanes/judge.py $(LANES_DIR)/lanes$$count.log $(LANES_PENDING) $$count || status=1; \
	done; \
	exit $$status

# Run each check on a spoiled input
# The slice netlist gets one gate changed and one flop of chain 0 left
# out, a spare flop of the final netlist is renamed so that it is neither
# a spare nor on a chain, and a copy of the RTL resets reg_ack to x. Each
# check must fail for the planted reason, which means something only
# where the same check passes on the real input.
fault-checks:
	@mkdir -p $(FAULTS_DIR)
	python3 tests/cases/make_faults.py gate $(SLICE_DIR)/place.v $(FAULTS_DIR)/slice_gate.v
	python3 tests/cases/make_faults.py chain $(SLICE_DIR)/place.v $(SLICE_DIR)/scan_chains.txt $(FAULTS_DIR)/slice_chain.v
	python3 tests/cases/make_faults.py reset rtl $(FAULTS_DIR)/rtl
	@status=0; \
	CHECKS_DIR=$(FAULTS_DIR) tools/equivalence.sh mlp_slice $(FAULTS_DIR)/slice_gate.v | tee $(FAULTS_DIR)/equivalence.log; \
	grep -q 'FAIL, not equivalent' $(FAULTS_DIR)/equivalence.log || { echo "fault-checks: equivalence missed the changed gate"; status=1; }; \
	CHECKS_DIR=$(FAULTS_DIR) tools/scan_shift.sh mlp_slice $(FAULTS_DIR)/slice_chain.v | tee $(FAULTS_DIR)/scan_shift.log; \
	grep -q 'chain 0: FAIL' $(FAULTS_DIR)/scan_shift.log || { echo "fault-checks: scan-shift missed the skipped flop"; status=1; }; \
	sed '0,/DFFHQNx1_ASAP7_75t_L spare_/s//DFFHQNx1_ASAP7_75t_L stray_/' $(SLICE_DIR)/final.v > $(FAULTS_DIR)/slice_stray.v; \
	CHECKS_DIR=$(FAULTS_DIR) tools/scan_shift.sh mlp_slice $(FAULTS_DIR)/slice_stray.v 2>&1 | tee $(FAULTS_DIR)/scan_stray.log; \
	grep -q 'flops on no chain that are neither spares nor excluded' $(FAULTS_DIR)/scan_stray.log || { echo "fault-checks: scan-shift missed the flop off the chains"; status=1; }; \
	CHECKS_DIR=$(FAULTS_DIR) tools/reset_xcheck.sh $(FAULTS_DIR)/rtl | tee $(FAULTS_DIR)/reset_xcheck.log; \
	grep -q 'reg_ack is unknown' $(FAULTS_DIR)/reset_xcheck.log || { echo "fault-checks: reset-xcheck missed the unknown reg_ack"; status=1; }; \
	[ $$status -eq 0 ] && echo "fault-checks: each check failed on its spoiled input"; \
	exit $$status
