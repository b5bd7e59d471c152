# Threads of each level's flow stages, fixed so that a run repeats exactly,
# and of the other OpenROAD scripts
PARTITION_THREADS ?= 8
TOP_THREADS ?= 10
NUM_THREADS ?= 8
BUILD_DIR ?= build
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
PARTITION ?= se_channel
TOP ?= capuchin_se
# stage whose database gives the partition's abstract to the top
PARTITION_VIEW ?= finish
# stage that the report target reads
REPORT_STAGE ?= finish

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

export FLOW_HOME NUM_THREADS
export TMPDIR := /tmp
export RTL_FILES

OPENROAD := openroad -no_init -no_splash -exit
YOSYS := yosys -c
KLAYOUT := klayout -zz

BLOCKS := $(PARTITION) $(TOP)
THREADS_$(PARTITION) := $(PARTITION_THREADS)
THREADS_$(TOP) := $(TOP_THREADS)

.PHONY: all place signoff ci-flow cut-usage sources handoff check-floorplan early-$(PARTITION) early-$(TOP) test model clean check-floorplan-selftest FORCE
FORCE:

all: finish-$(TOP)

# RULES PER BLOCK
# $(1) block, $(2) stage, $(3) command
define run_stage
	@mkdir -p $(BUILD_DIR)/$(1)/logs
	@echo "== $(1) $(2)"
	@start=$$(date +%s); \
	FLOW_BLOCK=$(1) FLOW_BUILD=$(BUILD_DIR)/$(1) SDC_FILE=$(SDC_$(1)) PARTITION_BUILD=$(BUILD_DIR)/$(PARTITION) \
	  NUM_THREADS=$(THREADS_$(1)) $(3) \
	  > $(BUILD_DIR)/$(1)/logs/$(2).log 2>&1 || { tail -20 $(BUILD_DIR)/$(1)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(BUILD_DIR)/$(1)/logs/runtime.txt
endef

# Settings of setup.tcl that each stage reads. A stage is redone when one
# of them, its scripts, its constraints or its input database changes.
SETTINGS_synth := design blackboxes synth_macro_libs synth_options
SETTINGS_floorplan := macro_lefs macro_libs regfile_master regfile_count core_utilization aspect_ratio \
  core_size macro_channel macro_halo core_margin pin_layer min_route_layer min_clock_layer \
  max_route_layer supply_layer spine_width north_bar south_bar mid_channel partition_master
SETTINGS_place := macro_libs place_density scan_chains scan_band partition_master
SETTINGS_cts := macro_libs regfile_master setup_margin hold_margin partition_leaf_offset leaf_port_span
SETTINGS_groute := macro_libs setup_margin hold_margin min_route_layer min_clock_layer max_route_layer
SETTINGS_droute := min_route_layer min_clock_layer max_route_layer
SETTINGS_eco := macro_libs eco_setup_margin eco_hold_margin eco_slew_margin eco_wire_cap_scale eco_leaf_balance \
  eco_leaf_corners eco_leaf_offset min_route_layer min_clock_layer max_route_layer
SETTINGS_vt := macro_libs vt_setup_margin vt_hold_margin vt_rounds vt_clock_trim vt_clock_slew
SETTINGS_finish := macro_libs
SETTINGS_abstract := macro_libs

# $(1) block, $(2) stage
define settings
PARTITION_BUILD=$(BUILD_DIR)/$(PARTITION) tclsh flow/lib/settings.tcl $(1) $(BUILD_DIR)/$(1)/$(2).settings $(SETTINGS_$(2))
endef

define block_rules
$(1)_dir := $(BUILD_DIR)/$(1)
# The SDC sources the Tcl files beside it, so they count as constraints too.
$(1)_constraints := $$(SDC_$(1)) $$(wildcard $$(dir $$(SDC_$(1)))*.tcl)
$(1)_setup := flow/lib/platform.tcl flow/lib/load.tcl $$($(1)_constraints)

$$($(1)_dir)/synth.sig: FORCE
	@mkdir -p $$($(1)_dir) && $$(call settings,$(1),synth)
	@flow/lib/stamp.sh $$@ $$(RTL_FILES) flow/lib/synth.tcl flow/lib/platform.tcl $$($(1)_constraints) $$($(1)_dir)/synth.settings
$$($(1)_dir)/synth.v: $$($(1)_dir)/synth.sig
	$$(call run_stage,$(1),synth,$(YOSYS) flow/lib/synth.tcl)

$$($(1)_dir)/floorplan.sig: $$($(1)_dir)/synth.v $$(VIEWS_$(1)) FORCE
	@mkdir -p $$($(1)_dir) && $$(call settings,$(1),floorplan)
	@flow/lib/stamp.sh $$@ $$< $$(VIEWS_$(1)) $$($(1)_setup) flow/lib/floorplan.tcl flow/lib/scan.tcl flow/$(1)/floorplan.tcl $$($(1)_dir)/floorplan.settings
$$($(1)_dir)/floorplan.odb: $$($(1)_dir)/floorplan.sig
	$$(call run_stage,$(1),floorplan,$(OPENROAD) flow/lib/floorplan.tcl)

$$($(1)_dir)/place.sig: $$($(1)_dir)/floorplan.odb FORCE
	@mkdir -p $$($(1)_dir) && $$(call settings,$(1),place)
	@flow/lib/stamp.sh $$@ $$< $$($(1)_setup) flow/lib/place.tcl flow/lib/scan.tcl $$($(1)_dir)/place.settings
$$($(1)_dir)/place.odb: $$($(1)_dir)/place.sig
	$$(call run_stage,$(1),place,$(OPENROAD) flow/lib/place.tcl)

$$($(1)_dir)/cts.sig: $$($(1)_dir)/place.odb FORCE
	@mkdir -p $$($(1)_dir) && $$(call settings,$(1),cts)
	@flow/lib/stamp.sh $$@ $$< $$($(1)_setup) flow/lib/cts.tcl flow/lib/clock_tree.tcl flow/$(1)/clock.tcl $$(CLOCK_$(1)) \
	  $$($(1)_dir)/cts.settings
$$($(1)_dir)/cts.odb: $$($(1)_dir)/cts.sig
	$$(call run_stage,$(1),cts,$(OPENROAD) flow/lib/cts.tcl)

$$($(1)_dir)/groute.sig: $$($(1)_dir)/cts.odb FORCE
	@mkdir -p $$($(1)_dir) && $$(call settings,$(1),groute)
	@flow/lib/stamp.sh $$@ $$< $$($(1)_setup) flow/lib/groute.tcl $$($(1)_dir)/groute.settings
$$($(1)_dir)/groute.odb: $$($(1)_dir)/groute.sig
	$$(call run_stage,$(1),groute,$(OPENROAD) flow/lib/groute.tcl)

$$($(1)_dir)/droute.sig: $$($(1)_dir)/groute.odb FORCE
	@mkdir -p $$($(1)_dir) && $$(call settings,$(1),droute)
	@flow/lib/stamp.sh $$@ $$< $$($(1)_setup) flow/lib/droute.tcl $$($(1)_dir)/droute.settings
$$($(1)_dir)/droute.odb: $$($(1)_dir)/droute.sig
	$$(call run_stage,$(1),droute,$(OPENROAD) flow/lib/droute.tcl)

# The ECO repairs the routed database on extracted parasitics and routes it
# again. The top's repair reads the partition's views.
$$($(1)_dir)/eco.sig: $$($(1)_dir)/droute.odb $$(VIEWS_$(1)) FORCE
	@mkdir -p $$($(1)_dir) && $$(call settings,$(1),eco)
	@flow/lib/stamp.sh $$@ $$< $$(VIEWS_$(1)) $$($(1)_setup) flow/lib/eco.tcl flow/lib/droute.tcl flow/lib/clock_tree.tcl \
	  flow/lib/clock_ports.tcl $$($(1)_dir)/eco.settings
$$($(1)_dir)/eco.odb: $$($(1)_dir)/eco.sig
	$$(call run_stage,$(1),eco,$(OPENROAD) flow/lib/eco.tcl)
	$$(call run_stage,$(1),eco_route,ROUTE_INPUT=eco_groute ROUTE_OUTPUT=eco $(OPENROAD) flow/lib/droute.tcl)

# Vt swaps on the routed database: the first session chooses them on
# extracted parasitics, the second applies them to the routed database.
$$($(1)_dir)/vt.sig: $$($(1)_dir)/eco.odb $$(VIEWS_$(1)) FORCE
	@mkdir -p $$($(1)_dir) && $$(call settings,$(1),vt)
	@flow/lib/stamp.sh $$@ $$< $$(VIEWS_$(1)) $$($(1)_setup) flow/lib/vt_swap.tcl flow/lib/vt_apply.tcl flow/lib/clock_tree.tcl \
	  flow/lib/clock_ports.tcl $$($(1)_dir)/vt.settings
$$($(1)_dir)/vt.odb: $$($(1)_dir)/vt.sig
	$$(call run_stage,$(1),vt_choose,$(OPENROAD) flow/lib/vt_swap.tcl)
	$$(call run_stage,$(1),vt_apply,$(OPENROAD) flow/lib/vt_apply.tcl)

$$($(1)_dir)/finish.sig: $$($(1)_dir)/vt.odb $$(LAYOUTS_$(1)) FORCE
	@mkdir -p $$($(1)_dir) && $$(call settings,$(1),finish)
	@flow/lib/stamp.sh $$@ $$< $$(LAYOUTS_$(1)) $$($(1)_setup) flow/lib/finish.tcl flow/lib/gds.py $$($(1)_dir)/finish.settings
$$($(1)_dir)/finish.odb: $$($(1)_dir)/finish.sig
	$$(call run_stage,$(1),finish,$(OPENROAD) flow/lib/finish.tcl)
	$$(call run_stage,$(1),gds,$(KLAYOUT) -r flow/lib/gds.py -rd block=$(1) -rd build=$$($(1)_dir) -rd partition_build=$(BUILD_DIR)/$(PARTITION))

$$($(1)_dir)/abstract.sig: $$($(1)_dir)/$$(PARTITION_VIEW).odb FORCE
	@mkdir -p $$($(1)_dir) && $$(call settings,$(1),abstract)
	@flow/lib/stamp.sh $$@ $$< $$($(1)_setup) flow/lib/abstract.tcl flow/lib/clock_tree.tcl flow/lib/clock_ports.tcl \
	  PARTITION_VIEW=$$(PARTITION_VIEW) $$($(1)_dir)/abstract.settings
$$($(1)_dir)/$(1).lef $$(foreach corner,SS TT FF,$$($(1)_dir)/$(1)_$$(corner).lib) $$($(1)_dir)/$(1)_insertion.txt &: \
  $$($(1)_dir)/abstract.sig
	$$(call run_stage,$(1),abstract_SS,CORNER=SS PARTITION_VIEW=$$(PARTITION_VIEW) $(OPENROAD) flow/lib/abstract.tcl)
	$$(call run_stage,$(1),abstract_TT,CORNER=TT PARTITION_VIEW=$$(PARTITION_VIEW) $(OPENROAD) flow/lib/abstract.tcl)
	$$(call run_stage,$(1),abstract_FF,CORNER=FF PARTITION_VIEW=$$(PARTITION_VIEW) $(OPENROAD) flow/lib/abstract.tcl)

synth-$(1): $$($(1)_dir)/synth.v
floorplan-$(1): $$($(1)_dir)/floorplan.odb
place-$(1): $$($(1)_dir)/place.odb
cts-$(1): $$($(1)_dir)/cts.odb
groute-$(1): $$($(1)_dir)/groute.odb
droute-$(1): $$($(1)_dir)/droute.odb
eco-$(1): $$($(1)_dir)/eco.odb
vt-$(1): $$($(1)_dir)/vt.odb
finish-$(1): $$($(1)_dir)/finish.odb
abstract-$(1): $$($(1)_dir)/$(1).lef
# Reads whatever the block's placement left, and fails without one.
check-floorplan-$(1):
	FLOW_BLOCK=$(1) FLOW_BUILD=$$($(1)_dir) PARTITION_BUILD=$(BUILD_DIR)/$(PARTITION) SDC_FILE=$$(SDC_$(1)) $(OPENROAD) scripts/check_floorplan.tcl
report-$(1): $$($(1)_dir)/$$(REPORT_STAGE).odb
	$$(call run_stage,$(1),report_$$(REPORT_STAGE),REPORT_STAGE=$$(REPORT_STAGE) $(OPENROAD) flow/lib/report.tcl)
clean-$(1):
	rm -rf $$($(1)_dir)
.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) groute-$(1) droute-$(1) eco-$(1) vt-$(1) finish-$(1) abstract-$(1) check-floorplan-$(1) report-$(1) clean-$(1)
endef

SDC_$(PARTITION) ?= constraints/$(PARTITION).func.sdc
SDC_$(TOP) ?= constraints/$(TOP).func.sdc

# The top reads the partition's abstract from floorplanning on.
PARTITION_VIEWS := $(BUILD_DIR)/$(PARTITION)/$(PARTITION).lef \
  $(foreach corner,SS TT FF,$(BUILD_DIR)/$(PARTITION)/$(PARTITION)_$(corner).lib) \
  $(BUILD_DIR)/$(PARTITION)/$(PARTITION)_insertion.txt
VIEWS_$(TOP) := $(PARTITION_VIEWS)
# and merges the partition's layout into its own
LAYOUTS_$(TOP) := $(BUILD_DIR)/$(PARTITION)/finish.odb
# Its tree also reads the procedures for partition ports.
CLOCK_$(TOP) := flow/lib/clock_ports.tcl

$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block))))

# LEVELS
place:
	$(MAKE) place-$(PARTITION)
	$(MAKE) PARTITION_VIEW=place place-$(TOP)

ci-flow: place-$(PARTITION)

# CI places the partition alone, so only its floorplan is checked there.
check-floorplan: check-floorplan-$(PARTITION)

# Early sign-off: the partition on its placed database, the top on its
# netlist, since CI does not place it.
early-$(PARTITION): $(BUILD_DIR)/$(PARTITION)/place.odb
	signoff run signoff/$(PARTITION).toml --early $<

early-$(TOP): $(BUILD_DIR)/$(TOP)/synth.v
	signoff run signoff/$(TOP).toml --early $<

# The floorplan check must fail on a placed partition with one register
# file flipped so that its pins face the core edge.
SELFTEST := $(BUILD_DIR)/$(PARTITION)/selftest
check-floorplan-selftest:
	@mkdir -p $(SELFTEST)
	@printf '%s\n' 'read_db $(BUILD_DIR)/$(PARTITION)/place.odb' \
	  'set macros [lsort -command {apply {{a b} {expr {[[$$a getBBox] xMin] - [[$$b getBBox] xMin]}}}} [lmap inst [[ord::get_db_block] getInsts] {if {[[$$inst getMaster] isBlock]} {set inst} else continue}]]' \
	  '[lindex $$macros 0] setPlacementStatus PLACED' '[lindex $$macros 0] setOrient R0' '[lindex $$macros 0] setPlacementStatus FIRM' \
	  'write_db $(SELFTEST)/flipped.odb' > $(SELFTEST)/flip.tcl
	$(OPENROAD) $(SELFTEST)/flip.tcl > $(SELFTEST)/flip.log 2>&1
	@if FLOW_BLOCK=$(PARTITION) FLOW_BUILD=$(BUILD_DIR)/$(PARTITION) CHECK_DB=$(SELFTEST)/flipped.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(SELFTEST)/check.log 2>&1; then \
	  echo "check_floorplan passed a flipped macro"; exit 1; fi
	@grep FAIL $(SELFTEST)/check.log
	@grep -q "orientation R0, planned MY" $(SELFTEST)/check.log
	@echo "check_floorplan failed on the flipped macro, as it must"

# SCAN SHIFT
# The top's chains run on through the partition's final netlist. Until the
# top is finished, SCAN_TOP_NETLIST may name one of its databases instead.
SCAN_TOP_NETLIST ?= $(BUILD_DIR)/$(TOP)/final.v

scan-sim-$(PARTITION):
	BUILD_DIR=$(BUILD_DIR) scripts/scan_shift.sh $(PARTITION)

scan-sim-$(TOP):
	BUILD_DIR=$(BUILD_DIR) scripts/scan_shift.sh --netlist $(SCAN_TOP_NETLIST) $(TOP) $(PARTITION)

# Both levels at once, one simulator each
scan-sim:
	$(MAKE) -j2 -k scan-sim-$(PARTITION) scan-sim-$(TOP)

# The check must fail on a partition netlist with crossed, open and skipped
# links, and on a chain report that it cannot read.
scan-sim-selftest:
	BUILD_DIR=$(BUILD_DIR) scripts/scan_shift.sh --selftest $(PARTITION)
.PHONY: scan-sim scan-sim-$(PARTITION) scan-sim-$(TOP) scan-sim-selftest

# OWN LAYOUT CHECKS
# They read the layout and parasitics that signoff writes for each level.
SIGNOFF_OUT ?= $(BUILD_DIR)/signoff
CHECKS_DIR := $(BUILD_DIR)/checks
CHECK_THREADS ?= 2
STA := sta -no_init -no_splash -exit
BLOCKS_$(TOP) := $(PARTITION) $(SIGNOFF_OUT)/$(PARTITION)

# $(1) script, $(2) level, $(3) corner, $(4) mode
define own_check
log=$(CHECKS_DIR)/$(basename $(notdir $(1)))_$(2)_$(3)_$(4).log; \
CHECK_DESIGN=$(2) CHECK_OUT=$(SIGNOFF_OUT)/$(2) CHECK_BLOCKS="$(BLOCKS_$(2))" CHECK_CORNER=$(3) CHECK_MODE=$(4) \
  NUM_THREADS=$(CHECK_THREADS) $(STA) $(1) > $$log 2>&1 \
  || { grep '^FAIL' $$log | head -5; echo "FAIL $(basename $(notdir $(1))) $(2) $(3) $(4), see $$log"; status=1; }
endef

.PHONY: clock-check flat-timing cell-mix checks-selftest $(addprefix clock-check-,$(BLOCKS)) $(addprefix cell-mix-,$(BLOCKS))

# Clock-tree slew at every corner and mode, insertion, skew and boundary skew
clock-check: $(addprefix clock-check-,$(BLOCKS))
$(addprefix clock-check-,$(BLOCKS)): clock-check-%:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for corner in SS TT FF; do for mode in func shift; do \
	  $(call own_check,scripts/clock_check.tcl,$*,$${corner},$${mode}); \
	done; done; exit $$status

# Both levels flat: setup at SS, hold at SS and FF
flat-timing:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for corner in SS FF; do for mode in func shift; do \
	  $(call own_check,scripts/flat_timing.tcl,$(TOP),$${corner},$${mode}); \
	done; done; exit $$status

# How long before a clk edge scan_en must settle, both levels flat at SS
scan-enable-timing:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for mode in func shift; do \
	  $(call own_check,scripts/scan_enable_timing.tcl,$(TOP),SS,$${mode}); \
	done; \
	grep -h '^scan_en' $(CHECKS_DIR)/scan_enable_timing_$(TOP)_SS_*.log; exit $$status
.PHONY: scan-enable-timing

# Vt mix and utilization of each level's final layout
cell-mix: $(addprefix cell-mix-,$(BLOCKS))
$(addprefix cell-mix-,$(BLOCKS)): cell-mix-%:
	FLOW_BLOCK=$* CHECK_DB=$(BUILD_DIR)/$*/finish.odb $(OPENROAD) scripts/cell_mix.tcl

# Each check must fail on a bad copy of the partition's layout.
checks-selftest:
	NUM_THREADS=$(CHECK_THREADS) tests/checks/selftest.sh $(PARTITION) $(SIGNOFF_OUT)/$(PARTITION) \
	  $(TOP) $(SIGNOFF_OUT)/$(TOP) $(BUILD_DIR)/$(PARTITION)/finish.odb $(CHECKS_DIR)/selftest

# STATIC IR DROP ACROSS THE LEVELS
# Each partition fed only at the top's M5-to-M8 stacks, and the top drawing
# each partition's current at those stacks, against the levels' shares added
ir-levels:
	@mkdir -p $(CHECKS_DIR)
	@CHECK_PARTITION=$(PARTITION) CHECK_TOP=$(TOP) CHECK_OUT=$(SIGNOFF_OUT) CHECK_WORK=$(CHECKS_DIR)/ir_levels \
	  CHECK_PARTITION_DB=$(BUILD_DIR)/$(PARTITION)/finish.odb CHECK_TOP_DB=$(BUILD_DIR)/$(TOP)/finish.odb \
	  NUM_THREADS=4 $(OPENROAD) scripts/ir_levels.tcl > $(CHECKS_DIR)/ir_levels.log 2>&1; status=$$?; \
	sed -n '/^instance/,$$p' $(CHECKS_DIR)/ir_levels.log; \
	if [ $$status -ne 0 ]; then \
	  grep -q '^instance' $(CHECKS_DIR)/ir_levels.log || grep '^FAIL' $(CHECKS_DIR)/ir_levels.log | head -5; \
	  echo "FAIL ir_levels, see $(CHECKS_DIR)/ir_levels.log"; \
	fi; exit $$status

# The check must fail without the top's activity, on a top with no stacks
# over the partitions and on one with a stack row in four.
ir-levels-selftest:
	NUM_THREADS=4 tests/checks/ir_levels_selftest.sh $(PARTITION) $(TOP) $(SIGNOFF_OUT) \
	  $(BUILD_DIR)/$(PARTITION)/finish.odb $(BUILD_DIR)/$(TOP)/finish.odb $(CHECKS_DIR)/ir_levels_selftest
.PHONY: ir-levels ir-levels-selftest

# PORT TIMING
# The worst slack of each interface of the top, as the integration notes
# table it, from the top's sign-off reports.
port-timing:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/port_timing.py $(SIGNOFF_OUT)/$(TOP) | tee $(CHECKS_DIR)/port_timing.rst

# The table must not be printed from a broken or incomplete report.
port-timing-selftest:
	tests/checks/port_timing_selftest.sh $(SIGNOFF_OUT)/$(TOP)
.PHONY: port-timing port-timing-selftest

# BUS PLAN
# Nets across the three cuts of the bus plan, from the top's route guides.
cut-usage: $(BUILD_DIR)/$(TOP)/groute.odb
	DB=$< $(OPENROAD) scripts/cut_usage.tcl | tee $(BUILD_DIR)/$(TOP)/reports/cut_usage.rpt

# SUPPLY FEED POINTS
# Generated into a committed file, which sign-off of the top includes.
sources: $(BUILD_DIR)/$(TOP)/floorplan.odb
	DB=$< OUT=signoff/$(TOP).sources.toml $(OPENROAD) scripts/bump_sources.tcl

# HAND-OFF VIEWS
# GDS, LEF, one Liberty a corner, netlist, SPEF and the SDC of each mode.
HANDOFF := $(BUILD_DIR)/handoff
handoff: $(foreach block,$(BLOCKS),$(BUILD_DIR)/$(block)/finish.odb $(BUILD_DIR)/$(block)/$(block).lef)
	@for block in $(BLOCKS); do \
	  mkdir -p $(HANDOFF)/$$block; \
	  cp $(BUILD_DIR)/$$block/finish.gds $(HANDOFF)/$$block/$$block.gds; \
	  cp $(BUILD_DIR)/$$block/$$block.lef $(BUILD_DIR)/$$block/$${block}_*.lib $(HANDOFF)/$$block/; \
	  cp $(BUILD_DIR)/$$block/final.v $(HANDOFF)/$$block/$$block.v; \
	  cp $(BUILD_DIR)/$$block/finish_SS.spef $(HANDOFF)/$$block/$$block.spef; \
	  cp constraints/$$block.*.sdc constraints/common.tcl $(HANDOFF)/$$block/; \
	done
	@ls -R $(HANDOFF)

# Every level is judged, and the first failure does not stop the others.
# Each level's judgment writes its exit status beside its reports, so that
# the own checks that read those reports run even after a FAIL. Checks of
# the layout alone start once a level is finished, and those that read
# sign-off's parasitics once it is judged. With -j they run beside the
# remaining builds and judgments. SIGNOFF_FLAGS may add --record.
SIGNOFF_FLAGS ?=
CHECKS_layout-$(PARTITION) := check-floorplan-$(PARTITION) scan-sim-$(PARTITION) cell-mix-$(PARTITION)
CHECKS_layout-$(TOP) := check-floorplan-$(TOP) scan-sim-$(TOP) cell-mix-$(TOP) gate-latency
CHECKS_$(PARTITION) := clock-check-$(PARTITION)
CHECKS_$(TOP) := clock-check-$(TOP) flat-timing port-timing ir-levels
CHECKS_rtl := xreset mutant-proofs
CHECK_GROUPS := layout-$(PARTITION) layout-$(TOP) $(PARTITION) $(TOP) rtl

# $(1) level, $(2) levels whose judgment it reads
define judge_rule
judge-$(1): finish-$(1) $(2)
	@mkdir -p $$(SIGNOFF_OUT)
	@rm -f $$(SIGNOFF_OUT)/$(1).status
	signoff run signoff/$(1).toml -j $$(SIGNOFF_JOBS) --out $$(SIGNOFF_OUT)/$(1) $$(SIGNOFF_FLAGS); \
	  echo $$$$? > $$(SIGNOFF_OUT)/$(1).status
endef
# $(1) name, $(2) prerequisites
define checks_rule
checks-$(1): $(2)
	@mkdir -p $$(SIGNOFF_OUT)
	@rm -f $$(SIGNOFF_OUT)/checks-$(1).status
	$$(MAKE) -k $$(CHECKS_$(1)); echo $$$$? > $$(SIGNOFF_OUT)/checks-$(1).status
endef
# The top's judgment reads the partition's, whose run empties its folder
# first, so the two never run side by side.
$(eval $(call judge_rule,$(PARTITION),))
$(eval $(call judge_rule,$(TOP),judge-$(PARTITION)))
$(eval $(call checks_rule,layout-$(PARTITION),finish-$(PARTITION)))
$(eval $(call checks_rule,layout-$(TOP),finish-$(TOP)))
$(eval $(call checks_rule,$(PARTITION),judge-$(PARTITION)))
$(eval $(call checks_rule,$(TOP),judge-$(TOP) judge-$(PARTITION)))
$(eval $(call checks_rule,rtl,))

signoff:
	@rm -f $(SIGNOFF_OUT)/*.status
	-$(MAKE) -k $(addprefix checks-,$(CHECK_GROUPS))
	@status=0; \
	for name in $(BLOCKS) $(addprefix checks-,$(CHECK_GROUPS)); do \
	  if [ ! -s $(SIGNOFF_OUT)/$$name.status ]; then echo "signoff: $$name did not run"; status=1; \
	  elif [ "$$(cat $(SIGNOFF_OUT)/$$name.status)" != 0 ]; then \
	    echo "signoff: $$name exit $$(cat $(SIGNOFF_OUT)/$$name.status)"; status=1; \
	  else echo "signoff: $$name exit 0"; fi; \
	done; \
	exit $$status
.PHONY: signoff $(addprefix judge-,$(BLOCKS)) $(addprefix checks-,$(CHECK_GROUPS))

# Bench, coverage and mutants on the RTL; what is still missed stands in signoff/pending.
SIGNOFF_JOBS ?= 12
test:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS)

model:
	$(MAKE) -C models

clean:
	rm -rf $(addprefix $(BUILD_DIR)/,$(BLOCKS))

# GATE-LEVEL LATENCY AND MUTANT PROOFS
gate-latency:
	BUILD_DIR=$(BUILD_DIR) NUM_THREADS=$(CHECK_THREADS) tests/cases/gate_latency.sh

mutant-proofs:
	BUILD_DIR=$(BUILD_DIR) tests/cases/mutant_proofs.sh

.PHONY: gate-latency mutant-proofs

# FOUR-STATE RESET
xreset:
	scripts/reset_xcheck.sh

# The reset check must fail on a copy of the RTL whose credit outputs keep
# their unknown start value through reset.
xreset-selftest:
	@rm -rf $(BUILD_DIR)/xreset/bad && mkdir -p $(BUILD_DIR)/xreset/bad
	@cp rtl/*.v $(BUILD_DIR)/xreset/bad/
	@sed -i -e 's/credit_bar <= 4.b0000;/credit_bar <= credit_bar;/' \
	  -e 's/op_credit <= 4.b0000;/op_credit <= op_credit;/' $(BUILD_DIR)/xreset/bad/se_xbar.v
	@! cmp -s rtl/se_xbar.v $(BUILD_DIR)/xreset/bad/se_xbar.v
	@if scripts/reset_xcheck.sh $(BUILD_DIR)/xreset/bad; then \
	  echo "reset check passed an RTL without credit reset"; exit 1; fi
	@echo "reset check failed on the RTL without credit reset, as it must"
.PHONY: xreset xreset-selftest
