# Fulvetta-XBAR top flow

TOP_DIR := flow/fulvetta_xbar
TOP_BUILD := build/fulvetta_xbar
TOP_ORFS := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_ORFS)/results/sky130hd/fulvetta_xbar/base
TOP_SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
TOP_SRAM_LIB := $(TOP_BUILD)/lib/$(TOP_SRAM)_TT_1p8V_25C.lib
TOP_SRAM_LIB_FAST := $(TOP_BUILD)/lib/$(TOP_SRAM)_TT_1p8V_25C_fast.lib

# inputs that the partition flow and the constraints provide
TOP_RTL ?= $(sort $(wildcard rtl/*.sv))
TOP_SDC ?= constraints/fulvetta_xbar.sdc
TOP_PARTITION_ODB ?= build/port_agent/3_place.odb
TOP_PARTITION_LEF ?= $(if $(wildcard build/port_agent/port_agent.lef),build/port_agent/port_agent.lef,$(TOP_BUILD)/port_agent_placed.lef)
# The partition's clock report gives its own insertion delay, routed when it exists.
TOP_PARTITION_CLOCK_REPORT ?= $(firstword $(wildcard build/port_agent/reports/6_final_timing.rpt build/port_agent/reports/4_cts_clock.rpt))
TOP_PARTITION_LIBS ?= $(if $(wildcard build/port_agent/port_agent_slow.lib build/port_agent/port_agent_fast.lib),\
	build/port_agent/port_agent_slow.lib build/port_agent/port_agent_fast.lib)

TOP_ENV = TOP_BUILD=$(abspath $(TOP_BUILD)) TOP_DIR=$(abspath $(TOP_DIR)) \
	TOP_SYNTH_ODB=$(abspath $(TOP_RESULTS)/1_synth.odb) TOP_SDC=$(abspath $(TOP_SDC)) \
	TOP_SRAM_LIB=$(abspath $(TOP_SRAM_LIB)) TOP_SRAM_LIB_FAST=$(abspath $(TOP_SRAM_LIB_FAST)) TOP_PARTITION_LIBS="$(abspath $(TOP_PARTITION_LIBS))" \
	TOP_PARTITION_CLOCK_REPORT=$(abspath $(TOP_PARTITION_CLOCK_REPORT))
TOP_STAGE = $(TOP_ENV) flow/common/run_stage.sh $(TOP_BUILD)

.PHONY: fulvetta_xbar fulvetta_xbar-synth fulvetta_xbar-floorplan fulvetta_xbar-pins \
	fulvetta_xbar-pdn fulvetta_xbar-place fulvetta_xbar-scan fulvetta_xbar-htree fulvetta_xbar-cts fulvetta_xbar-groute-final fulvetta_xbar-route \
	fulvetta_xbar-final fulvetta_xbar-eco fulvetta_xbar-eco2 fulvetta_xbar-eco3 fulvetta_xbar-gds fulvetta_xbar-routed-image fulvetta_xbar-signoff fulvetta_xbar-timing fulvetta_xbar-groute \
	fulvetta_xbar-image fulvetta_xbar-check fulvetta_xbar-check-fail fulvetta_xbar-flow-checks-fail fulvetta_xbar-clean top-stamp-force

fulvetta_xbar: fulvetta_xbar-timing fulvetta_xbar-groute fulvetta_xbar-image

# A stage reruns when the content of its inputs changes, not their time stamps:
# each stamp file is rewritten only when the checksums of its inputs differ. Inputs that
# this flow generates are made first.
define top_stamp
$(TOP_BUILD)/stamps/$(1).md5: top-stamp-force $(filter $(TOP_BUILD)/%,$(2))
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
top-stamp-force:

$(eval $(call top_stamp,abstract,$(TOP_PARTITION_ODB) $(TOP_DIR)/partition_abstract.tcl))
$(eval $(call top_stamp,synth,$(TOP_RTL) $(TOP_SDC) $(TOP_PARTITION_LEF) $(TOP_DIR)/config.mk $(TOP_DIR)/synth_hook.tcl))
$(eval $(call top_stamp,floorplan,$(TOP_DIR)/settings.tcl $(TOP_DIR)/floorplan.tcl))
$(eval $(call top_stamp,pins,$(TOP_DIR)/settings.tcl $(TOP_DIR)/pins.tcl))
$(eval $(call top_stamp,pdn,$(TOP_DIR)/settings.tcl $(TOP_DIR)/pdn.tcl))
$(eval $(call top_stamp,place,$(TOP_DIR)/settings.tcl $(TOP_DIR)/open.tcl $(TOP_DIR)/place.tcl $(TOP_SDC) $(TOP_PARTITION_LIBS)))
$(eval $(call top_stamp,timing,$(TOP_DIR)/open.tcl $(TOP_DIR)/timing.tcl $(TOP_SDC) $(TOP_PARTITION_LIBS)))
$(eval $(call top_stamp,groute,$(TOP_DIR)/settings.tcl $(TOP_DIR)/groute.tcl))
$(eval $(call top_stamp,image,$(TOP_DIR)/image.py))
$(eval $(call top_stamp,htree,$(TOP_DIR)/settings.tcl $(TOP_DIR)/route_settings.tcl $(TOP_DIR)/open.tcl $(TOP_DIR)/htree.tcl $(TOP_SDC)))
$(eval $(call top_stamp,cts,$(TOP_DIR)/route_settings.tcl $(TOP_DIR)/open.tcl $(TOP_DIR)/cts.tcl $(TOP_SDC) $(TOP_PARTITION_CLOCK_REPORT)))
$(eval $(call top_stamp,cts_repair,$(TOP_DIR)/route_settings.tcl $(TOP_DIR)/open.tcl $(TOP_DIR)/cts_repair.tcl $(TOP_SDC) $(TOP_PARTITION_LIBS)))
$(eval $(call top_stamp,global_route,$(TOP_DIR)/settings.tcl $(TOP_DIR)/route_settings.tcl $(TOP_DIR)/open.tcl $(TOP_DIR)/global_route.tcl $(TOP_SDC) $(TOP_PARTITION_LIBS)))
$(eval $(call top_stamp,detail_route,$(TOP_DIR)/settings.tcl $(TOP_DIR)/route_settings.tcl $(TOP_DIR)/detail_route.tcl))
$(eval $(call top_stamp,eco,$(TOP_DIR)/settings.tcl $(TOP_DIR)/route_settings.tcl $(TOP_DIR)/eco_settings.tcl $(TOP_DIR)/eco.tcl $(TOP_DIR)/route_check.tcl flow/common/extract.tcl $(TOP_SDC) $(TOP_PARTITION_LIBS)))
$(eval $(call top_stamp,eco2,$(TOP_DIR)/settings.tcl $(TOP_DIR)/route_settings.tcl $(TOP_DIR)/eco_settings.tcl $(TOP_DIR)/eco2.tcl $(TOP_DIR)/route_check.tcl $(TOP_DIR)/open_check.py flow/common/extract.tcl $(TOP_SDC) $(TOP_PARTITION_LIBS)))
$(eval $(call top_stamp,eco3,$(TOP_DIR)/settings.tcl $(TOP_DIR)/route_settings.tcl $(TOP_DIR)/eco_settings.tcl $(TOP_DIR)/eco3.tcl $(TOP_DIR)/route_check.tcl $(TOP_DIR)/open_check.py $(TOP_DIR)/route_points.py flow/common/extract.tcl $(TOP_SDC) $(TOP_PARTITION_LIBS)))
$(eval $(call top_stamp,fill,$(TOP_DIR)/route_settings.tcl $(TOP_DIR)/fill.tcl))
$(eval $(call top_stamp,final,$(TOP_DIR)/route_settings.tcl $(TOP_DIR)/final.tcl $(TOP_SDC) $(TOP_PARTITION_LIBS)))
$(eval $(call top_stamp,routed_image,$(TOP_DIR)/routed_image.py))
$(eval $(call top_stamp,scan,$(TOP_DIR)/settings.tcl $(TOP_DIR)/open.tcl $(TOP_DIR)/scan.tcl $(TOP_SDC)))

# SRAM Liberty without the 0.04 ns pin slew limit
# The fast corner gets a second copy under another library name, because OpenSTA keeps only
# the first library of a name.
$(TOP_SRAM_LIB): $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(TOP_SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

$(TOP_SRAM_LIB_FAST): $(TOP_SRAM_LIB)
	sed '1,/^ *library *(/s/^\( *library *(\)\([^)]*\))/\1\2_fast)/' $< > $@

# partition abstract from the placed partition, until the partition flow writes its own
$(TOP_BUILD)/port_agent_placed.lef: $(TOP_BUILD)/stamps/abstract.md5
	TOP_BUILD=$(abspath $(TOP_BUILD)) TOP_PARTITION_ODB=$(abspath $(TOP_PARTITION_ODB)) \
		openroad -exit -no_init -log $(TOP_BUILD)/logs/1_abstract.log $(TOP_DIR)/partition_abstract.tcl > /dev/null
	@grep "partition_abstract:" $(TOP_BUILD)/logs/1_abstract.log

# synthesis in ORFS, mapped at the slow corner, partition as a black box
$(TOP_RESULTS)/1_synth.odb: $(TOP_BUILD)/stamps/synth.md5 $(TOP_SRAM_LIB) $(TOP_PARTITION_LEF)
	@echo "== fulvetta_xbar synthesis"
	$(MAKE) -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(abspath $(TOP_DIR)/config.mk) \
		WORK_HOME=$(abspath $(TOP_ORFS)) NUM_CORES=$(THREADS) SKIP_REPORT_METRICS=1 \
		LIB_FILES="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(abspath $(TOP_SRAM_LIB))" \
		VERILOG_FILES="$(abspath $(TOP_RTL))" SDC_FILE=$(abspath $(TOP_SDC)) \
		PARTITION_LEF=$(abspath $(TOP_PARTITION_LEF)) clean_synth synth

# netlist for sign-off
$(TOP_BUILD)/1_synth.v: $(TOP_RESULTS)/1_synth.odb
	cp $(TOP_RESULTS)/1_2_yosys.v $@

fulvetta_xbar-synth: $(TOP_RESULTS)/1_synth.odb $(TOP_BUILD)/1_synth.v

# own stages, one database each
$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_BUILD)/stamps/floorplan.md5
	@mkdir -p $(TOP_BUILD)/reports
	$(TOP_STAGE) 2_1_floorplan $(TOP_DIR)/floorplan.tcl

$(TOP_BUILD)/2_2_pins.odb: $(TOP_BUILD)/2_1_floorplan.odb $(TOP_BUILD)/stamps/pins.md5
	$(TOP_STAGE) 2_2_pins $(TOP_DIR)/pins.tcl

$(TOP_BUILD)/2_3_pdn.odb: $(TOP_BUILD)/2_2_pins.odb $(TOP_BUILD)/stamps/pdn.md5
	$(TOP_STAGE) 2_3_pdn $(TOP_DIR)/pdn.tcl

$(TOP_BUILD)/3_2_place.odb: $(TOP_BUILD)/2_3_pdn.odb $(TOP_BUILD)/stamps/place.md5 $(TOP_SRAM_LIB_FAST)
	$(TOP_STAGE) 3_place $(TOP_DIR)/place.tcl

$(TOP_BUILD)/3_3_scan.odb: $(TOP_BUILD)/3_2_place.odb $(TOP_BUILD)/1_synth.v $(TOP_BUILD)/stamps/scan.md5
	$(TOP_STAGE) 3_3_scan $(TOP_DIR)/scan.tcl

# clock tree: the H-tree to the taps, then the trees below the top's taps
$(TOP_BUILD)/4_1_htree.odb: $(TOP_BUILD)/3_3_scan.odb $(TOP_BUILD)/stamps/htree.md5
	$(TOP_STAGE) 4_1_htree $(TOP_DIR)/htree.tcl

$(TOP_BUILD)/4_2_cts.odb: $(TOP_BUILD)/4_1_htree.odb $(TOP_BUILD)/stamps/cts.md5
	$(TOP_STAGE) 4_2_cts $(TOP_DIR)/cts.tcl

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/4_2_cts.odb $(TOP_BUILD)/stamps/cts_repair.md5
	$(TOP_STAGE) 4_3_cts_repair $(TOP_DIR)/cts_repair.tcl

# routing, one database each
# OpenSTA's levelizer recurses along the timing graph, and under repair_design it overflowed the 8 MB
# default stack on this top at a 50% slew margin, so the stage runs with no stack limit.
$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/stamps/global_route.md5
	ulimit -s unlimited && $(TOP_STAGE) 5_1_global_route $(TOP_DIR)/global_route.tcl

# The detailed router scales well, so it alone gets 8 threads.
$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_1_grt.odb $(TOP_BUILD)/stamps/detail_route.md5
	THREADS=8 $(TOP_STAGE) 5_2_detail_route $(TOP_DIR)/detail_route.tcl

# Repair on the extracted wires, then route the changed nets again, in the detailed router's
# incremental mode: it keeps every wire that the stage leaves and routes only the nets without
# one. On a copy of the routed partition, 122 resized nets started the route at 232 violations
# (11,119 for a full route) and ended clean, each pass taking about a fifth of a full pass's
# processor time. On the routed top of run fulvetta_xbar_eco the stage rerouted 1,030 nets, reached
# 0 violations after 75 minutes and then stopped on a segmentation fault in the router's
# write-back of the wires (odb::dbWireEncoder::newPath with a layer rule); eco.tcl says what was
# changed for it.
$(TOP_BUILD)/5_2_eco.odb: $(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/stamps/eco.md5
	THREADS=8 $(TOP_STAGE) 5_2_eco $(TOP_DIR)/eco.tcl

# A second round of repair on the ECO's own extracted wires, and a connectivity check of every net
# on the written database; eco2.tcl says why.
$(TOP_BUILD)/5_2_eco2.odb: $(TOP_BUILD)/5_2_eco.odb $(TOP_BUILD)/stamps/eco2.md5
	THREADS=8 $(TOP_STAGE) 5_2_eco2 $(TOP_DIR)/eco2.tcl

# A third round: repeaters along the routed wire of each net whose loads still see slow edges;
# eco3.tcl says why.
$(TOP_BUILD)/5_2_eco3.odb: $(TOP_BUILD)/5_2_eco2.odb $(TOP_BUILD)/stamps/eco3.md5
	THREADS=8 $(TOP_STAGE) 5_2_eco3 $(TOP_DIR)/eco3.tcl

$(TOP_BUILD)/5_3_fill.odb: $(TOP_BUILD)/5_2_eco3.odb $(TOP_BUILD)/stamps/fill.md5
	$(TOP_STAGE) 5_3_fill $(TOP_DIR)/fill.tcl

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/5_3_fill.odb $(TOP_BUILD)/stamps/final.md5
	$(TOP_STAGE) 6_1_final $(TOP_DIR)/final.tcl

$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v: $(TOP_BUILD)/6_final.odb

# SRAM LEF copy with a gate area on every input pin, for sign-off. The routing stage gives the
# same pins the same value in the database. The partition's abstract carries its own antenna data,
# the gate and diffusion areas that each pin reaches inside it, and sign-off reads it as written.
TOP_GATE_AREA = $(shell awk '$$2 == "macro_gate_area" {print $$3}' $(TOP_DIR)/route_settings.tcl)
TOP_ANTENNA_LEFS = $(TOP_BUILD)/lef/$(TOP_SRAM).lef
define top_antenna_lef
	@mkdir -p $(@D)
	awk -v area=$(TOP_GATE_AREA) '{print} /^ *DIRECTION INPUT *;/ {sub(/DIRECTION.*/, ""); print $$0 "ANTENNAGATEAREA " area " ;"}' $< > $@
	@echo "$(notdir $@): gate area $(TOP_GATE_AREA) on $$(grep -c ANTENNAGATEAREA $@) input pins"
endef

$(TOP_BUILD)/lef/$(TOP_SRAM).lef: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(TOP_SRAM).lef $(TOP_DIR)/route_settings.tcl
	$(top_antenna_lef)

# GDS
# KLayout reads every LEF beside the DEF, and the build folder holds the partition's placed
# abstract, which it then takes for a second port_agent. The DEF is streamed through a hard link
# in a folder of its own, since KLayout follows a symbolic link back. The kit's layer map puts
# pins on the drawing layer as well as on the pin layer. The run-time copy of the technology file
# names its LEF files by absolute path, because KLayout counts a relative path from the DEF's
# folder and drops every via it cannot find. The partition's and the SRAM's GDS are merged in.
# The keep-out's routing blockages have no GDS layer, and their warnings alone are let through.
TOP_LYT := $(TOP_BUILD)/kit/sky130hd.lyt
TOP_LAYER_MAP := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
TOP_PARTITION_GDS ?= build/port_agent/6_final.gds
TOP_GDS_INPUTS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(TOP_SRAM).gds $(abspath $(TOP_PARTITION_GDS))
TOP_TECH_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(TOP_SRAM).lef $(abspath $(TOP_PARTITION_LEF))

$(TOP_LYT): $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
	@mkdir -p $(@D)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TOP_TECH_LEFS),<lef-files>$(lef)</lef-files>)|' $< > $@

# The GDS names the database too, because the DEF has no recipe of its own.
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_LYT) $(TOP_PARTITION_GDS)
	@echo "== 6_2_gds: klayout def2stream"
	@mkdir -p $(TOP_BUILD)/stream
	ln -f $(TOP_BUILD)/6_final.def $(TOP_BUILD)/stream/6_final.def
	@start=$$(date +%s); \
	klayout -zz -rd design_name=fulvetta_xbar -rd in_def=$(TOP_BUILD)/stream/6_final.def \
		-rd in_files="$(TOP_GDS_INPUTS)" -rd seal_file= -rd out_file=$@ \
		-rd tech_file=$(TOP_LYT) -rd layer_map=$(TOP_LAYER_MAP) \
		-r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/6_2_gds.log 2>&1 \
		|| { tail -n 20 $(TOP_BUILD)/logs/6_2_gds.log; rm -f $@; exit 1; }; \
	echo "6_2_gds $$(( $$(date +%s) - start ))" > $(TOP_BUILD)/logs/6_2_gds.time
	@if grep -i "warn" $(TOP_BUILD)/logs/6_2_gds.log | grep -v "purpose 'BLK'\|purpose 'BLOCKAGE'"; then \
		rm -f $@; echo "== 6_2_gds: warnings while streaming"; exit 1; fi

# The clock tree and density pictures are committed with their generators.
doc/images/fulvetta_xbar_clock.png: $(TOP_BUILD)/6_final.odb flow/fulvetta_xbar/clock_image_dump.py flow/fulvetta_xbar/clock_image.py
	openroad -python -exit -no_init -threads 1 flow/fulvetta_xbar/clock_image_dump.py \
		--odb $(TOP_BUILD)/6_final.odb --out $(TOP_BUILD)/reports/clock_image.txt
	klayout -zz -rd geometry=$(TOP_BUILD)/reports/clock_image.txt -rd out=$@ -r flow/fulvetta_xbar/clock_image.py

doc/images/fulvetta_xbar_density.png: $(TOP_BUILD)/3_2_place.odb flow/fulvetta_xbar/density_image.py
	openroad -python -exit -no_init -threads 1 flow/fulvetta_xbar/density_image.py \
		--odb $(TOP_BUILD)/3_2_place.odb --out $@

# The routed picture is committed with its generator, routed_image.py.
doc/images/fulvetta_xbar_routed.png: $(TOP_BUILD)/6_final.def $(TOP_BUILD)/stamps/routed_image.md5
	@mkdir -p $(@D)
	klayout -zz -r $(TOP_DIR)/routed_image.py -rd def_file=$(TOP_BUILD)/6_final.def -rd out=$@ -rd lefs="$(TOP_LEFS)"

$(TOP_BUILD)/reports/3_timing.rpt: $(TOP_BUILD)/3_2_place.odb $(TOP_BUILD)/stamps/timing.md5
	$(TOP_STAGE) 3_timing $(TOP_DIR)/timing.tcl

$(TOP_BUILD)/reports/3_congestion.rpt: $(TOP_BUILD)/3_2_place.odb $(TOP_BUILD)/stamps/groute.md5
	$(TOP_STAGE) 3_groute $(TOP_DIR)/groute.tcl

# The picture is committed with its generator, image.py.
TOP_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(TOP_SRAM).lef $(abspath $(TOP_PARTITION_LEF))
doc/images/fulvetta_xbar_placed.png: $(TOP_BUILD)/3_2_place.odb $(TOP_BUILD)/stamps/image.md5
	@mkdir -p $(@D)
	klayout -zz -r $(TOP_DIR)/image.py -rd def_file=$(TOP_BUILD)/3_2_place.def -rd out=$@ -rd lefs="$(TOP_LEFS)"

# floorplan check
TOP_CHECK = openroad -python -exit -no_init scripts/check_floorplan.py --level fulvetta_xbar \
	--settings $(TOP_DIR)/settings.tcl

fulvetta_xbar-check: $(TOP_BUILD)/3_2_place.odb
	$(TOP_CHECK) --odb $<

# The check must reject a cell in the keep-out, a macro turned the wrong way and a pin on the
# wrong edge.
fulvetta_xbar-check-fail: $(TOP_BUILD)/3_2_place.odb
	TOP_BUILD=$(abspath $(TOP_BUILD)) openroad -exit -no_init -log $(TOP_BUILD)/logs/case_floorplan_faults.log \
		tests/cases/fulvetta_xbar_floorplan_faults.tcl > /dev/null
	@set -o pipefail; if $(TOP_CHECK) --odb $(TOP_BUILD)/cases/floorplan_faults.odb | tee $(TOP_BUILD)/logs/case_floorplan_faults.check; then \
		echo "fulvetta_xbar-check-fail: the check passed a broken floorplan"; exit 1; fi
	@grep -q "keepout: FAIL: 1 instances in the keep-out" $(TOP_BUILD)/logs/case_floorplan_faults.check
	@grep -q "macros: FAIL: u_tagram1_lo as R0: dout1 on N" $(TOP_BUILD)/logs/case_floorplan_faults.check
	@grep -q "tgt0_req_valid is not on the south edge" $(TOP_BUILD)/logs/case_floorplan_faults.check
	@echo "fulvetta_xbar-check-fail: the check rejected all three faults, as it must"

# The timing stage must stop on unconstrained endpoints, here from an SDC with clocks alone, and
# the global route stage on a keep-out whose routing obstructions are gone.
fulvetta_xbar-flow-checks-fail: $(TOP_BUILD)/3_2_place.odb $(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/5_2_route.odb
	@mkdir -p $(TOP_BUILD)/cases/reports
	cp $< $(TOP_BUILD)/cases/3_2_place.odb
	@if $(TOP_ENV) TOP_BUILD=$(abspath $(TOP_BUILD))/cases TOP_SDC=$(abspath tests/cases/fulvetta_xbar_clock_only.sdc) \
		flow/common/run_stage.sh $(TOP_BUILD)/cases case_timing $(TOP_DIR)/timing.tcl; then \
		echo "fulvetta_xbar-flow-checks-fail: the timing stage passed an SDC without port delays"; exit 1; fi
	@grep -q "unconstrained endpoints" $(TOP_BUILD)/cases/logs/case_timing.log
	@echo "fulvetta_xbar-flow-checks-fail: the timing stage stopped on unconstrained endpoints, as it must"
	TOP_BUILD=$(abspath $(TOP_BUILD)) openroad -exit -no_init -log $(TOP_BUILD)/logs/case_keepout_open.log \
		tests/cases/fulvetta_xbar_keepout_open.tcl > /dev/null
	@if $(TOP_ENV) TOP_BUILD=$(abspath $(TOP_BUILD))/cases \
		flow/common/run_stage.sh $(TOP_BUILD)/cases case_global_route $(TOP_DIR)/global_route.tcl; then \
		echo "fulvetta_xbar-flow-checks-fail: the global route stage routed a keep-out without obstructions"; exit 1; fi
	@grep -q "the keep-out has no obstruction on met1" $(TOP_BUILD)/cases/logs/case_global_route.log
	@echo "fulvetta_xbar-flow-checks-fail: the global route stage refused the open keep-out, as it must"
	CASE_DB=$(abspath $(TOP_BUILD))/5_2_route.odb CASE_OUT=$(abspath $(TOP_BUILD))/cases/route_open.odb \
		CASE_NET=$(abspath $(TOP_BUILD))/cases/route_open.net openroad -python -no_init -exit \
		tests/cases/fulvetta_xbar_route_open.py > $(TOP_BUILD)/cases/logs/case_route_open.log 2>&1
	CHECK_DB=$(abspath $(TOP_BUILD))/cases/route_open.odb CHECK_REPORT=$(abspath $(TOP_BUILD))/cases/route_open.rpt \
		openroad -python -no_init -exit $(TOP_DIR)/open_check.py >> $(TOP_BUILD)/cases/logs/case_route_open.log 2>&1
	@awk 'FNR == NR {want[$$1] = 1; count++; next} $$1 == "open" && ($$2 in want) && $$3 == 2 {found++} \
		/^open_check: / {total = $$2} END {exit !(count > 1 && found == count && total == count)}' \
		$(TOP_BUILD)/cases/route_open.net $(TOP_BUILD)/cases/route_open.rpt \
		|| { echo "fulvetta_xbar-flow-checks-fail: the connectivity check missed the moved cell's nets or named others"; exit 1; }
	@echo "fulvetta_xbar-flow-checks-fail: the connectivity check named the moved cell's nets open, as it must"
	@# eco3's repeater points must stop, writing no report, on a net that is not in the database, on a
	@# request line that does not parse and on a net whose wire misses a load (the moved cell above).
	@# The last is a listed miss: route_points.py joins a pin to the nearest node of the wire however
	@# far it lies, and gives that net points. Every case runs; the target fails if any passed.
	echo "no_such_net_in_the_top 50" > $(TOP_BUILD)/cases/points_missing.txt
	echo "$$(head -n 1 $(TOP_BUILD)/cases/route_open.net) 50 extra" > $(TOP_BUILD)/cases/points_unparsed.txt
	head -n 1 $(TOP_BUILD)/cases/route_open.net | sed 's/$$/ 50/' > $(TOP_BUILD)/cases/points_open.txt
	@failed=0; \
	for case in "missing ../5_2_route.odb route_points: no net no_such_net_in_the_top" \
	    "unparsed ../5_2_route.odb route_points: unparsed request line" "open route_open.odb does not reach"; do \
	  set -- $$case; name=$$1; db=$(abspath $(TOP_BUILD))/cases/$$2; shift 2; message="$$*"; \
	  rm -f $(TOP_BUILD)/cases/points_$$name.rpt; \
	  if CHECK_DB=$$db POINTS_REQUEST=$(abspath $(TOP_BUILD))/cases/points_$$name.txt \
	      POINTS_REPORT=$(abspath $(TOP_BUILD))/cases/points_$$name.rpt openroad -python -no_init -exit \
	      $(TOP_DIR)/route_points.py > $(TOP_BUILD)/cases/logs/case_points_$$name.log 2>&1; then \
	    echo "fulvetta_xbar-flow-checks-fail: route_points.py passed the $$name request"; failed=1; \
	  elif [ -e $(TOP_BUILD)/cases/points_$$name.rpt ]; then \
	    echo "fulvetta_xbar-flow-checks-fail: route_points.py wrote a report for the $$name request"; failed=1; \
	  elif ! grep -qF "$$message" $(TOP_BUILD)/cases/logs/case_points_$$name.log; then \
	    echo "fulvetta_xbar-flow-checks-fail: route_points.py failed the $$name request without '$$message'"; failed=1; \
	  else echo "fulvetta_xbar-flow-checks-fail: route_points.py stopped on the $$name request, as it must"; fi; \
	done; exit $$failed

fulvetta_xbar-floorplan: $(TOP_BUILD)/2_1_floorplan.odb
fulvetta_xbar-pins: $(TOP_BUILD)/2_2_pins.odb
fulvetta_xbar-pdn: $(TOP_BUILD)/2_3_pdn.odb
fulvetta_xbar-place: $(TOP_BUILD)/3_2_place.odb
fulvetta_xbar-timing: $(TOP_BUILD)/reports/3_timing.rpt
fulvetta_xbar-scan: $(TOP_BUILD)/3_3_scan.odb
fulvetta_xbar-htree: $(TOP_BUILD)/4_1_htree.odb
fulvetta_xbar-cts: $(TOP_BUILD)/4_cts.odb
fulvetta_xbar-groute-final: $(TOP_BUILD)/5_1_grt.odb
fulvetta_xbar-route: $(TOP_BUILD)/5_2_route.odb
fulvetta_xbar-eco: $(TOP_BUILD)/5_2_eco.odb
fulvetta_xbar-eco2: $(TOP_BUILD)/5_2_eco2.odb
fulvetta_xbar-eco3: $(TOP_BUILD)/5_2_eco3.odb
fulvetta_xbar-final: $(TOP_BUILD)/6_final.odb $(TOP_ANTENNA_LEFS)
fulvetta_xbar-gds: $(TOP_BUILD)/6_final.gds
fulvetta_xbar-routed-image: doc/images/fulvetta_xbar_routed.png doc/images/fulvetta_xbar_clock.png \
	doc/images/fulvetta_xbar_density.png
fulvetta_xbar-signoff: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds $(TOP_ANTENNA_LEFS)
	signoff run signoff/fulvetta_xbar.toml --out build/signoff/fulvetta_xbar
fulvetta_xbar-groute: $(TOP_BUILD)/reports/3_congestion.rpt
fulvetta_xbar-image: doc/images/fulvetta_xbar_placed.png

fulvetta_xbar-clean:
	rm -rf $(TOP_BUILD)/orfs $(TOP_BUILD)/stamps $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/*.odb
