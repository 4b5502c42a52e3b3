# Revision 1.1: release 1.0's sources with eco/rev1_1.patch, laid out again
#
# The patch changes the RTL, the reference model and the testbench, and make
# applies it to a copy under $(REV)/src, whose design description names the
# copy. The copy goes through the same flow as release 1.0, in a build folder
# of its own, with the pins of 1.0's placement copied shape for shape.
# Revision 1.1 was first made as an ECO on the routed 1.0 database; the
# scripts in eco/ ran so at 014daf1 and are no longer part of the build.

.PHONY: rev1_1-src rev1_1 rev1_1-own-checks signoff-1.1 design-1.1 rev1_1-test-netlist rev1_1-views
.PHONY: rev1_1-density-picture

REV := build/rev1_1
REV_SRC := $(REV)/src
REV_PATCH := eco/rev1_1.patch
REV_BUILD := $(REV)/flow
REV_RESULTS := $(REV_BUILD)/results/asap7/csum/$(FLOW_VARIANT)
REV_F := $(REV_RESULTS)/6_final
REV_SCAN := $(REV_RESULTS)/csum_scan.txt
REV_CPUS ?= $(CPUS)
REV_CORES ?= $(NUM_CORES)
REV_PINS := $(RESULTS)/3_place.odb

# The flow's clock gate model stands in for the wrapper, as in config.mk.
REV_RTL := $(addprefix $(REV_SRC)/,$(filter-out rtl/csum_clock_gate.sv,$(RTL_FILES)))
REV_MAKE := $(MAKE) --no-print-directory BUILD=$(REV_BUILD) RTL_FILES='$(REV_RTL)' \
	CPUS=$(REV_CPUS) NUM_CORES=$(REV_CORES) CSUM_CLOCK_SIDES=keep CSUM_FIX=1 \
	PRE_IO_PLACEMENT_TCL=$(CURDIR)/flow/scripts/pins_keep.tcl CSUM_PIN_SOURCE=$(CURDIR)/$(REV_PINS) \
	PLACE_INPUTS='flow/scripts/pins_keep.tcl $(REV_PINS)'

# patched sources, made again only when the patch or a 1.0 source changes
REV_STAMP := $(REV)/src.sha256
rev1_1-src:
	@set -e; sum=$$(cat $(REV_PATCH) tools/eco_design.py $$(find rtl tb models tests/cases design.json -type f | sort) | sha256sum); \
	if [ -f $(REV_STAMP) ] && [ "$$(cat $(REV_STAMP))" = "$$sum" ] && [ -f $(REV_SRC)/design.json ]; then exit 0; fi; \
	rm -rf $(REV_SRC) $(REV_STAMP); \
	mkdir -p $(REV_SRC)/tests; \
	cp -r rtl tb models design.json $(REV_SRC)/; \
	cp -r tests/cases $(REV_SRC)/tests/; \
	patch -p1 -s -d $(REV_SRC) < $(REV_PATCH); \
	python3 tools/eco_design.py $(REV_SRC); \
	echo "$$sum" > $(REV_STAMP); \
	echo "rev1_1-src: $(REV_SRC) patched"

# layout, from synthesis of the patched RTL to the final database
rev1_1: rev1_1-src place
	$(REV_MAKE) final

# one stage of the 1.1 flow and those before it, for example
# make rev1_1-stage-grt REV_CPUS=8-14
rev1_1-stage-%: rev1_1-src
	$(REV_MAKE) $*

rev1_1-own-checks: rev1_1
	$(call own_checks,$(REV_F),$(REV_SCAN),$(REV_RESULTS)/2_floorplan.odb,$(REV_CPUS))

# the patched design's source checks, as CI runs them for 1.0
design-1.1: rev1_1-src
	taskset -c $(DESIGN_CPUS) signoff run signoff/csum_rev1_1.toml --only lock,design,bench,coverage,mutants \
	  --out $(REV)/signoff-design

# sign-off and own checks of revision 1.1, beside those of 1.0
signoff-1.1: rev1_1
	status=0; start=$$(date +%s); \
	taskset -c $(REV_CPUS) signoff run signoff/csum_rev1_1.toml --out $(REV)/signoff $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory rev1_1-own-checks || status=1; \
	echo "signoff-1.1: sign-off and own checks in $$(( $$(date +%s) - start )) s, status $$status"; \
	exit $$status

# production test and hand-off views of the 1.1 layout
rev1_1-test-netlist: rev1_1
	$(MAKE) --no-print-directory test-netlist F=$(REV_F) SCAN=$(REV_SCAN) TEST=$(REV)/test CPUS=$(REV_CPUS) \
	  MBIST_BENCH=$(REV_SRC)/tb/csum_mbist_tap_tb.sv

# The 1.1 abstract must have the pins of 1.0's, shape for shape.
rev1_1-views: rev1_1 views
	$(MAKE) --no-print-directory views-only F=$(REV_F) SCAN=$(REV_SCAN) VIEWS=$(REV)/views CPUS=$(REV_CPUS)
	tools/lef_pins.py $(VIEWS)/csum.lef $(REV)/views/csum.lef

rev1_1-density-picture: rev1_1
	CSUM_PICTURE_ODB=$(REV_F).odb CSUM_PICTURE_BOXES=$(REV_RESULTS)/6_final_density.txt \
	  taskset -c $(REV_CPUS) openroad -no_init -no_splash -exit tools/density_picture.tcl
	taskset -c $(REV_CPUS) klayout -zz -rd boxes=$(REV_RESULTS)/6_final_density.txt \
	  -rd picture=$(REV_RESULTS)/6_final_density.png -r tools/density_picture.py
