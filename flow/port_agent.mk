# Port agent partition flow

PORT_AGENT_BUILD := build/port_agent
PORT_AGENT_FLOW := flow/port_agent
PORT_AGENT_ORFS := $(PORT_AGENT_BUILD)/orfs
PORT_AGENT_RESULTS := $(PORT_AGENT_ORFS)/results/sky130hd/port_agent/base
PORT_AGENT_SDC := constraints/port_agent.sdc
PORT_AGENT_COMMON := flow/common/platform.tcl flow/common/checks.tcl flow/common/run_stage.sh \
    $(PORT_AGENT_FLOW)/settings.tcl $(PORT_AGENT_FLOW)/open.tcl $(PORT_AGENT_SDC)

PORT_AGENT_SOURCES ?= $(abspath rtl/xbar_pkg.sv \
    $(sort $(wildcard rtl/agent_*.sv)) \
    rtl/reset_sync.sv rtl/sync_2ff.sv rtl/clock_gate.sv rtl/port_agent.sv)
export PORT_AGENT_SOURCES

export PORT_AGENT_BUILD_DIR = $(abspath $(PORT_AGENT_BUILD))
export PORT_AGENT_FLOW_DIR = $(abspath $(PORT_AGENT_FLOW))
export PORT_AGENT_SDC_FILE = $(abspath $(PORT_AGENT_SDC))

# Rewrite a stamp only when the hash of its inputs changes, so a stage reruns on new content and
# never on a newer date alone.
define port_agent_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out port_agent-force,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "port_agent: inputs of $(notdir $(basename $@)) changed"; fi
endef

PORT_AGENT_STAGE = flow/common/run_stage.sh $(PORT_AGENT_BUILD)

.PHONY: port_agent-synth port_agent-floorplan port_agent-place port_agent-check port_agent-check-fail \
    port_agent-early port_agent-image port_agent-clean port_agent-force \
    port_agent-flow-checks-fail

port_agent-force:

port_agent-synth: $(PORT_AGENT_BUILD)/1_synth.v
port_agent-floorplan: $(PORT_AGENT_BUILD)/2_2_pdn.odb
port_agent-place: $(PORT_AGENT_BUILD)/3_place.odb $(PORT_AGENT_BUILD)/reports/3_place_timing.rpt

port_agent-clean:
	rm -rf $(PORT_AGENT_BUILD)/orfs $(PORT_AGENT_BUILD)/stamps $(PORT_AGENT_BUILD)/logs \
	    $(PORT_AGENT_BUILD)/reports $(PORT_AGENT_BUILD)/cases $(PORT_AGENT_BUILD)/*.odb \
	    $(PORT_AGENT_BUILD)/*.def $(PORT_AGENT_BUILD)/*.png $(PORT_AGENT_BUILD)/1_synth.v \
	    $(PORT_AGENT_BUILD)/synchronizers.txt

# stamps
$(PORT_AGENT_BUILD)/stamps/synth.sha: $(PORT_AGENT_SOURCES) $(PORT_AGENT_FLOW)/config.mk \
    $(PORT_AGENT_FLOW)/synth_hook.tcl port_agent-force
	$(port_agent_stamp)

$(PORT_AGENT_BUILD)/stamps/%.sha: $(PORT_AGENT_FLOW)/%.tcl $(PORT_AGENT_COMMON) port_agent-force
	$(port_agent_stamp)

# synthesis
$(PORT_AGENT_BUILD)/1_synth.v: $(PORT_AGENT_BUILD)/stamps/synth.sha
	@echo "== synth: ORFS yosys"
	rm -rf $(PORT_AGENT_ORFS)
	@mkdir -p $(PORT_AGENT_BUILD)/logs $(PORT_AGENT_BUILD)/reports
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(PORT_AGENT_FLOW)/config.mk) \
	    WORK_HOME=$(abspath $(PORT_AGENT_ORFS)) PORT_AGENT_SOURCES="$(PORT_AGENT_SOURCES)" \
	    LIB_FILES=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	    $(abspath $(PORT_AGENT_RESULTS))/1_2_yosys.v > $(PORT_AGENT_BUILD)/logs/1_synth.log 2>&1 \
	    || { tail -n 30 $(PORT_AGENT_BUILD)/logs/1_synth.log; exit 1; }; \
	echo "1_synth $$(( $$(date +%s) - start ))" > $(PORT_AGENT_BUILD)/logs/1_synth.time
	cp $(PORT_AGENT_RESULTS)/synchronizers.txt $(PORT_AGENT_BUILD)/synchronizers.txt
	cp $(PORT_AGENT_ORFS)/reports/sky130hd/port_agent/base/synth_stat.txt $(PORT_AGENT_BUILD)/reports/1_synth_stat.txt
	cp $(PORT_AGENT_RESULTS)/1_2_yosys.v $@
	@grep -m1 -E "^ +[0-9]+ +[0-9.E+-]+ +cells$$|cells$$" $(PORT_AGENT_BUILD)/reports/1_synth_stat.txt | sed 's/^ */== synth: /'

# own stages, one database each
$(PORT_AGENT_BUILD)/2_1_floorplan.odb: $(PORT_AGENT_BUILD)/1_synth.v $(PORT_AGENT_BUILD)/stamps/floorplan.sha
	$(PORT_AGENT_STAGE) 2_1_floorplan $(PORT_AGENT_FLOW)/floorplan.tcl

$(PORT_AGENT_BUILD)/2_2_pdn.odb: $(PORT_AGENT_BUILD)/2_1_floorplan.odb $(PORT_AGENT_BUILD)/stamps/pdn.sha
	$(PORT_AGENT_STAGE) 2_2_pdn $(PORT_AGENT_FLOW)/pdn.tcl

$(PORT_AGENT_BUILD)/3_1_global_place.odb: $(PORT_AGENT_BUILD)/2_2_pdn.odb $(PORT_AGENT_BUILD)/stamps/global_place.sha
	$(PORT_AGENT_STAGE) 3_1_global_place $(PORT_AGENT_FLOW)/global_place.tcl

$(PORT_AGENT_BUILD)/3_2_scan.odb: $(PORT_AGENT_BUILD)/3_1_global_place.odb $(PORT_AGENT_BUILD)/stamps/scan_stitch.sha
	$(PORT_AGENT_STAGE) 3_2_scan $(PORT_AGENT_FLOW)/scan_stitch.tcl

$(PORT_AGENT_BUILD)/3_3_repair.odb: $(PORT_AGENT_BUILD)/3_2_scan.odb $(PORT_AGENT_BUILD)/stamps/repair.sha
	$(PORT_AGENT_STAGE) 3_3_repair $(PORT_AGENT_FLOW)/repair.tcl

$(PORT_AGENT_BUILD)/3_place.odb: $(PORT_AGENT_BUILD)/3_3_repair.odb $(PORT_AGENT_BUILD)/stamps/detail_place.sha
	$(PORT_AGENT_STAGE) 3_4_detail_place $(PORT_AGENT_FLOW)/detail_place.tcl

$(PORT_AGENT_BUILD)/reports/3_place_timing.rpt: $(PORT_AGENT_BUILD)/3_place.odb $(PORT_AGENT_BUILD)/stamps/timing.sha
	$(PORT_AGENT_STAGE) 3_5_timing $(PORT_AGENT_FLOW)/timing.tcl

# floorplan and scan check
PORT_AGENT_CHECK = openroad -python -exit -no_init scripts/check_floorplan.py --level port_agent \
    --settings $(PORT_AGENT_FLOW)/settings.tcl --synchronizers $(PORT_AGENT_BUILD)/synchronizers.txt

port_agent-check: $(PORT_AGENT_BUILD)/3_place.odb
	$(PORT_AGENT_CHECK) --odb $<

# The check must reject a core pin that was moved to the inner edge.
port_agent-check-fail: $(PORT_AGENT_BUILD)/3_place.odb
	openroad -exit -no_init tests/cases/port_agent_pin_wrong_side.tcl > $(PORT_AGENT_BUILD)/logs/case_pin_wrong_side.log 2>&1
	@set -o pipefail; if $(PORT_AGENT_CHECK) --odb $(PORT_AGENT_BUILD)/cases/pin_wrong_side.odb | tee $(PORT_AGENT_BUILD)/logs/case_pin_wrong_side.check; then \
	    echo "port_agent-check-fail: the check passed a core pin on the inner edge"; exit 1; fi
	@grep -q "core_req_valid is not on the outer edge" $(PORT_AGENT_BUILD)/logs/case_pin_wrong_side.check
	@echo "port_agent-check-fail: the check rejected the moved pin, as it must"

# The flow checks must reject a spoiled copy of the placed partition, and a stage must stop on a
# constraint that matches nothing.
port_agent-flow-checks-fail: $(PORT_AGENT_BUILD)/3_place.odb
	openroad -exit -no_init -threads $(THREADS) tests/cases/port_agent_flow_checks.tcl \
	    > $(PORT_AGENT_BUILD)/logs/case_flow_checks.log 2>&1
	@grep "^case " $(PORT_AGENT_BUILD)/logs/case_flow_checks.log
	@if PORT_AGENT_SDC_REAL=$(abspath $(PORT_AGENT_SDC)) PORT_AGENT_SDC_FILE=$(abspath tests/cases/port_agent_unmatched.sdc) \
	    $(PORT_AGENT_STAGE) case_unmatched tests/cases/port_agent_read_sdc.tcl; then \
	    echo "port_agent-flow-checks-fail: the stage passed a constraint that matches nothing"; exit 1; fi
	@echo "port_agent-flow-checks-fail: every flow check rejected its bad input, as it must"

# early sign-off of the placed partition
port_agent-early: $(PORT_AGENT_BUILD)/3_place.odb
	signoff run signoff/port_agent.toml --early $<

# layout picture
$(PORT_AGENT_BUILD)/stamps/image.sha: $(PORT_AGENT_FLOW)/image.py port_agent-force
	$(port_agent_stamp)

$(PORT_AGENT_BUILD)/port_agent_placed.png: $(PORT_AGENT_BUILD)/3_place.odb $(PORT_AGENT_BUILD)/stamps/image.sha
	klayout -zz -r $(PORT_AGENT_FLOW)/image.py

port_agent-image: $(PORT_AGENT_BUILD)/port_agent_placed.png

# clock tree and routing, one database each
PORT_AGENT_ROUTE_SETTINGS := $(PORT_AGENT_FLOW)/route_settings.tcl

$(PORT_AGENT_BUILD)/stamps/route_%.sha: $(PORT_AGENT_FLOW)/%.tcl $(PORT_AGENT_ROUTE_SETTINGS) $(PORT_AGENT_COMMON) port_agent-force
	$(port_agent_stamp)

$(PORT_AGENT_BUILD)/4_1_cts.odb: $(PORT_AGENT_BUILD)/3_place.odb $(PORT_AGENT_BUILD)/stamps/route_cts.sha
	$(PORT_AGENT_STAGE) 4_1_cts $(PORT_AGENT_FLOW)/cts.tcl

$(PORT_AGENT_BUILD)/4_cts.odb: $(PORT_AGENT_BUILD)/4_1_cts.odb $(PORT_AGENT_BUILD)/stamps/route_cts_repair.sha
	$(PORT_AGENT_STAGE) 4_2_cts_repair $(PORT_AGENT_FLOW)/cts_repair.tcl

$(PORT_AGENT_BUILD)/5_1_grt.odb: $(PORT_AGENT_BUILD)/4_cts.odb $(PORT_AGENT_BUILD)/stamps/route_global_route.sha
	$(PORT_AGENT_STAGE) 5_1_global_route $(PORT_AGENT_FLOW)/global_route.tcl

# The detailed router scales well, so it alone gets 8 threads.
$(PORT_AGENT_BUILD)/5_2_route.odb: $(PORT_AGENT_BUILD)/5_1_grt.odb $(PORT_AGENT_BUILD)/stamps/route_detail_route.sha
	THREADS=8 $(PORT_AGENT_STAGE) 5_2_detail_route $(PORT_AGENT_FLOW)/detail_route.tcl

.PHONY: port_agent-cts port_agent-route
port_agent-cts: $(PORT_AGENT_BUILD)/4_cts.odb
port_agent-route: $(PORT_AGENT_BUILD)/5_2_route.odb

# fill and final database
$(PORT_AGENT_BUILD)/5_3_fill.odb: $(PORT_AGENT_BUILD)/5_2_route.odb $(PORT_AGENT_BUILD)/stamps/route_fill.sha
	$(PORT_AGENT_STAGE) 5_3_fill $(PORT_AGENT_FLOW)/fill.tcl

$(PORT_AGENT_BUILD)/6_final.odb: $(PORT_AGENT_BUILD)/5_3_fill.odb $(PORT_AGENT_BUILD)/stamps/route_final.sha
	$(PORT_AGENT_STAGE) 6_1_final $(PORT_AGENT_FLOW)/final.tcl

$(PORT_AGENT_BUILD)/6_final.def $(PORT_AGENT_BUILD)/6_final.v: $(PORT_AGENT_BUILD)/6_final.odb

# extraction, one corner a session
.SECONDARY: $(foreach corner,slow typical fast,$(PORT_AGENT_BUILD)/port_agent_$(corner).spef)
$(PORT_AGENT_BUILD)/port_agent_%.spef: $(PORT_AGENT_BUILD)/6_final.odb $(PORT_AGENT_BUILD)/stamps/route_extract.sha
	PORT_AGENT_CORNER=$* $(PORT_AGENT_STAGE) 6_2_extract_$* $(PORT_AGENT_FLOW)/extract.tcl

$(PORT_AGENT_BUILD)/reports/6_final_timing.rpt: $(PORT_AGENT_BUILD)/port_agent_slow.spef \
    $(PORT_AGENT_BUILD)/port_agent_fast.spef $(PORT_AGENT_BUILD)/stamps/route_final_timing.sha
	$(PORT_AGENT_STAGE) 6_3_timing $(PORT_AGENT_FLOW)/final_timing.tcl

# GDS
# The layer map is the kit's, which puts pins on the drawing layer as well as on the pin layer.
# The run-time copy of the technology file names its LEF files by absolute path, because KLayout
# counts a relative path from the DEF's folder and drops every via it cannot find.
PORT_AGENT_LYT := $(PORT_AGENT_BUILD)/kit/sky130hd.lyt
PORT_AGENT_LAYER_MAP := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
PORT_AGENT_CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
PORT_AGENT_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
    $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

$(PORT_AGENT_LYT): $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
	@mkdir -p $(@D)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(PORT_AGENT_LEFS),<lef-files>$(lef)</lef-files>)|' $< > $@

# The GDS names the database too, because the DEF has no recipe of its own and a rebuilt
# database once left the old GDS in place.
$(PORT_AGENT_BUILD)/6_final.gds: $(PORT_AGENT_BUILD)/6_final.odb $(PORT_AGENT_BUILD)/6_final.def $(PORT_AGENT_LYT) $(PORT_AGENT_FLOW)/gds_check.py
	@echo "== 6_4_gds: klayout def2stream"
	@start=$$(date +%s); \
	klayout -zz -rd design_name=port_agent -rd in_def=$(PORT_AGENT_BUILD)/6_final.def \
	    -rd in_files=$(PORT_AGENT_CELL_GDS) -rd seal_file= -rd out_file=$@ \
	    -rd tech_file=$(PORT_AGENT_LYT) -rd layer_map=$(PORT_AGENT_LAYER_MAP) \
	    -r $(FLOW_HOME)/util/def2stream.py > $(PORT_AGENT_BUILD)/logs/6_4_gds.log 2>&1 \
	    || { tail -n 20 $(PORT_AGENT_BUILD)/logs/6_4_gds.log; rm -f $@; exit 1; }; \
	echo "6_4_gds $$(( $$(date +%s) - start ))" > $(PORT_AGENT_BUILD)/logs/6_4_gds.time
	@if grep -i "warn" $(PORT_AGENT_BUILD)/logs/6_4_gds.log; then rm -f $@; echo "== 6_4_gds: warnings while streaming"; exit 1; fi
	klayout -zz -rd gds=$@ -rd def_file=$(PORT_AGENT_BUILD)/6_final.def -r $(PORT_AGENT_FLOW)/gds_check.py \
	    || { rm -f $@; exit 1; }

# hand-off views for the top, each corner in a session of its own
$(PORT_AGENT_BUILD)/port_agent_%.lib: $(PORT_AGENT_BUILD)/port_agent_%.spef $(PORT_AGENT_BUILD)/stamps/route_views.sha
	PORT_AGENT_CORNER=$* $(PORT_AGENT_STAGE) 7_views_$* $(PORT_AGENT_FLOW)/views.tcl

$(PORT_AGENT_BUILD)/port_agent.lef: $(PORT_AGENT_BUILD)/6_final.odb $(PORT_AGENT_BUILD)/stamps/route_abstract.sha
	$(PORT_AGENT_STAGE) 7_abstract $(PORT_AGENT_FLOW)/abstract.tcl

.PHONY: port_agent-final port_agent-views port_agent-routed-image
port_agent-final: $(PORT_AGENT_BUILD)/6_final.gds $(PORT_AGENT_BUILD)/reports/6_final_timing.rpt
port_agent-views: $(PORT_AGENT_BUILD)/port_agent.lef $(PORT_AGENT_BUILD)/port_agent_slow.lib \
    $(PORT_AGENT_BUILD)/port_agent_typical.lib $(PORT_AGENT_BUILD)/port_agent_fast.lib \
    $(PORT_AGENT_BUILD)/6_final.v $(PORT_AGENT_BUILD)/6_final.gds

# routed layout picture
$(PORT_AGENT_BUILD)/stamps/routed_image.sha: $(PORT_AGENT_FLOW)/routed_image.py port_agent-force
	$(port_agent_stamp)

doc/images/port_agent_routed.png: $(PORT_AGENT_BUILD)/6_final.gds $(PORT_AGENT_BUILD)/stamps/routed_image.sha
	klayout -zz -rd gds=$< -rd out=$@ -r $(PORT_AGENT_FLOW)/routed_image.py

port_agent-routed-image: doc/images/port_agent_routed.png

.PHONY: port_agent-route-clean
port_agent-route-clean:
	rm -rf $(PORT_AGENT_BUILD)/kit $(PORT_AGENT_BUILD)/4_*.odb $(PORT_AGENT_BUILD)/5_*.odb \
	    $(PORT_AGENT_BUILD)/6_final.* $(PORT_AGENT_BUILD)/*.guide $(PORT_AGENT_BUILD)/*.spef \
	    $(PORT_AGENT_BUILD)/port_agent*.lib $(PORT_AGENT_BUILD)/port_agent.lef
