# Hand-off views of the final layout, each read back by the tool that uses it

.PHONY: views views-only view-checks

VIEWS ?= $(BUILD)/views
VIEW_MODES := func shift capture mbist
MODEL_MODES ?= func
VIEW_OPENROAD := taskset -c $(CPUS) openroad -no_init -exit -threads $(NUM_CORES)

# libraries
# The flow's LVT and SLVT cells and the three SRAM macros, named in full so
# that a missing file stops make.
VIEW_PLATFORM := $(FLOW_HOME)/platforms/asap7
VIEW_MACROS := fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64
view_cells = $(foreach vt,LVT SLVT,$(addprefix $(VIEW_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
VIEW_LIBERTY_SS := $(call view_cells,SS) $(VIEW_MACROS:%=$(VIEW_PLATFORM)/lib/NLDM/%.lib)
VIEW_LIBERTY_FF := $(call view_cells,FF) $(VIEW_MACROS:%=$(VIEW_PLATFORM)/lib/NLDM/%.lib)

VIEW_FILES := $(VIEWS)/csum.gds $(VIEWS)/csum.lef $(VIEWS)/csum.v $(VIEWS)/csum_ss.spef $(VIEWS)/csum_ff.spef \
  $(VIEW_MODES:%=$(VIEWS)/csum_%.sdc) $(VIEWS)/csum_scan.txt \
  $(foreach mode,$(MODEL_MODES),$(VIEWS)/csum_$(mode)_ss.lib $(VIEWS)/csum_$(mode)_ff.lib)

# The views follow the flow's final stage. views-only builds them from
# whatever $(F).odb holds, for example RESULTS=... of another build.
views: final
	$(MAKE) --no-print-directory views-only

views-only: view-checks

# layout and scan chains as the flow wrote them
$(VIEWS)/csum.gds: $(F).gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/csum_scan.txt: $(SCAN)
	mkdir -p $(@D)
	cp $< $@

# parasitics
$(VIEWS)/csum_ss.spef $(VIEWS)/csum_ff.spef &: $(F).odb tools/views/extract.tcl
	mkdir -p $(@D)
	VIEW_ODB=$(F).odb VIEW_RULES=$(VIEW_PLATFORM)/rcx_patterns.rules \
	  VIEW_SPEF="$(VIEWS)/csum_ss.spef $(VIEWS)/csum_ff.spef" \
	  $(VIEW_OPENROAD) tools/views/extract.tcl

# abstract and netlist
$(VIEWS)/csum.lef $(VIEWS)/csum.v &: $(F).odb tools/views/abstract.tcl $(VIEW_LIBERTY_SS)
	mkdir -p $(@D)
	VIEW_ODB=$(F).odb VIEW_LIBERTY="$(VIEW_LIBERTY_SS)" VIEW_LEF=$(VIEWS)/csum.lef VIEW_NETLIST=$(VIEWS)/csum.v \
	  $(VIEW_OPENROAD) tools/views/abstract.tcl

# constraints, one file a mode
$(VIEWS)/csum_%.sdc: flow/sdc/%.sdc $(SDC_FILES) $(F).odb tools/views/sdc.tcl $(VIEWS)/csum_ss.spef $(VIEWS)/csum_ff.spef
	VIEW_ODB=$(F).odb VIEW_LIBERTY_SS="$(VIEW_LIBERTY_SS)" VIEW_LIBERTY_FF="$(VIEW_LIBERTY_FF)" \
	  VIEW_SPEF_SS=$(VIEWS)/csum_ss.spef VIEW_SPEF_FF=$(VIEWS)/csum_ff.spef \
	  VIEW_MODE=$* VIEW_MODE_SDC=$< VIEW_SDC=$@ \
	  $(VIEW_OPENROAD) tools/views/sdc.tcl

# timing models
# write_timing_model counts a port's driving cell into every arc from it, the
# clock port's too, so the models are written without one.
$(VIEWS)/model/csum_%.sdc: $(VIEWS)/csum_%.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell ' $< > $@

$(VIEWS)/csum_%_ss.lib $(VIEWS)/csum_%_ss_clock.txt &: $(VIEWS)/model/csum_%.sdc $(VIEWS)/csum_ss.spef tools/views/model.tcl
	VIEW_ODB=$(F).odb VIEW_LIBERTY="$(VIEW_LIBERTY_SS)" VIEW_SPEF=$(VIEWS)/csum_ss.spef VIEW_MODEL_SDC=$< \
	  VIEW_LIBRARY=csum_$*_ss VIEW_MODEL=$(VIEWS)/csum_$*_ss.lib VIEW_CLOCK=$(VIEWS)/csum_$*_ss_clock.txt \
	  $(VIEW_OPENROAD) tools/views/model.tcl

$(VIEWS)/csum_%_ff.lib $(VIEWS)/csum_%_ff_clock.txt &: $(VIEWS)/model/csum_%.sdc $(VIEWS)/csum_ff.spef tools/views/model.tcl
	VIEW_ODB=$(F).odb VIEW_LIBERTY="$(VIEW_LIBERTY_FF)" VIEW_SPEF=$(VIEWS)/csum_ff.spef VIEW_MODEL_SDC=$< \
	  VIEW_LIBRARY=csum_$*_ff VIEW_MODEL=$(VIEWS)/csum_$*_ff.lib VIEW_CLOCK=$(VIEWS)/csum_$*_ff_clock.txt \
	  $(VIEW_OPENROAD) tools/views/model.tcl

# Every view is read again on each call, so a view changed by hand is caught too.
VIEW_CELLS_READ := $(foreach library,$(VIEW_LIBERTY_SS),read_liberty -lib $(library);)
view-checks: $(VIEW_FILES)
	VIEW_TECH_LEF=$(VIEW_PLATFORM)/lef/asap7_tech_1x_201209.lef VIEW_LEF=$(VIEWS)/csum.lef \
	  VIEW_MODELS="$(filter %.lib,$(VIEW_FILES))" $(VIEW_OPENROAD) tools/views/check_abstract.tcl
	taskset -c $(CPUS) yosys -q -p '$(VIEW_CELLS_READ) read_verilog $(VIEWS)/csum.v; hierarchy -check -top csum; tee -o $(VIEWS)/csum_cells.txt stat'
	grep -E '^ +[0-9]+ cells$$' $(VIEWS)/csum_cells.txt
	taskset -c $(CPUS) $(PYTHON_EXE) tools/views/check_gds.py $(VIEWS)/csum.gds $(VIEWS)/csum.lef
	for corner in ss ff; do \
	  case $$corner in ss) liberty="$(VIEW_LIBERTY_SS)";; ff) liberty="$(VIEW_LIBERTY_FF)";; esac; \
	  VIEW_LIBERTY="$$liberty" VIEW_NETLIST=$(VIEWS)/csum.v VIEW_SPEF=$(VIEWS)/csum_$$corner.spef VIEW_CORNER=$$corner \
	    VIEW_SDC="$(foreach mode,$(VIEW_MODES),$(mode) $(VIEWS)/csum_$(mode).sdc)" VIEW_SCAN=$(VIEWS)/csum_scan.txt \
	    taskset -c $(CPUS) sta -no_init -exit -threads $(NUM_CORES) tools/views/check_netlist.tcl || exit 1; \
	done
	@echo "views: every view in $(VIEWS) read back"

.SECONDARY: $(MODEL_MODES:%=$(VIEWS)/model/csum_%.sdc)
