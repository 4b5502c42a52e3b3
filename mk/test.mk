# Production test on the final netlist: scan shift, March C- through the TAP,
# and the same BIST run with a stuck-at bit in one macro model

.PHONY: test-netlist test-netlist-sdf

TEST := $(BUILD)/test
TEST_MODELS := $(wildcard models/*.sv)
TEST_FAULT ?= u_crcres
MBIST_BENCH ?= tb/csum_mbist_tap_tb.sv

# The flow is a prerequisite only for the default netlist, so that F and SCAN
# can name a netlist from elsewhere without rebuilding this one.
TEST_FLOW := $(if $(filter $(RESULTS)/6_final,$(F)),final)

# Every run goes ahead when one before it fails, and any failure fails the target.
test-netlist: $(TEST_FLOW)
	status=0; \
	CSUM_SIM_CPU=$(CPUS) tools/scan_shift.py $(F).v $(SCAN) --models $(TEST_MODELS) \
	  --work $(TEST)/scan_shift || status=1; \
	CSUM_SIM_CPU=$(CPUS) tools/mbist_tap.py $(F).v --models $(TEST_MODELS) --bench $(MBIST_BENCH) --extended \
	  --work $(TEST)/mbist_pass || status=1; \
	CSUM_SIM_CPU=$(CPUS) tools/mbist_tap.py $(F).v --models $(TEST_MODELS) --bench $(MBIST_BENCH) --fault $(TEST_FAULT) \
	  --work $(TEST)/mbist_fault || status=1; \
	exit $$status

# scan shift with routed delays, the latest at SS and the earliest at FF, one
# corner to an OpenROAD session
SDF_CORNERS ?= SS:max FF:min
test-netlist-sdf: $(TEST_FLOW)
	status=0; \
	for corner in $(SDF_CORNERS); do \
	  delays=$${corner#*:}; corner=$${corner%:*}; \
	  mkdir -p $(TEST)/sdf_$$corner; \
	  CSUM_SDF_ODB=$(F).odb CSUM_SDF_SPEF=$(F).spef CSUM_SDF_CORNER=$$corner CSUM_SDF=$(TEST)/sdf_$$corner/6_final.sdf \
	    taskset -c $(CPUS) openroad -no_init -exit -threads 1 tools/write_sdf.tcl > $(TEST)/sdf_$$corner/write_sdf.log 2>&1 \
	    || { echo "SDF $$corner not written, see $(TEST)/sdf_$$corner/write_sdf.log"; status=1; continue; }; \
	  taskset -c $(CPUS) tools/scan_shift.py $(F).v $(SCAN) --models $(TEST_MODELS) \
	    --sdf $(TEST)/sdf_$$corner/6_final.sdf --delays $$delays --work $(TEST)/sdf_$$corner || status=1; \
	done; \
	exit $$status
