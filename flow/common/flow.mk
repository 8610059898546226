# Stages of one level. Each stage has a stamp that holds the digest of its
# inputs, settings and tool versions, and the stamp is rewritten only when that
# digest changes, so a stage is redone when the content of its inputs changes
# and never for their dates alone. Settings are taken from the environment by
# their prefixes, so an edit of one stage's settings in config.mk redoes that
# stage and those after it, not the whole level.

LEVEL ?= nhc_port
BUILD ?= build
include flow/$(LEVEL)/config.mk
include flow/common/kit.mk

export FLOW_HOME
export FLOW_LEVEL := $(LEVEL)
export FLOW_OUT := $(BUILD)/$(LEVEL)
export FLOW_THREADS := 4
OUT := $(FLOW_OUT)

STAMP := python3 flow/py/stamp.py
RUN := python3 flow/py/run.py
PYTHON_EXE ?= /opt/eda/bin/python3
OPENROAD := openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
YOSYS := yosys -q
export TMPDIR := /tmp

COMMON_TCL := flow/common/open.tcl flow/common/report.tcl
MACRO_VIEWS := $(DESIGN_MACRO_LEFS) $(DESIGN_MACRO_LIBS) $(DESIGN_MACRO_LIBS_FAST)
KIT_SETTINGS := DESIGN_ KIT_

# Each stage runs a copy of its script, since OpenROAD reads a script as it
# goes and an edit during a long run would reach the rest of it.
stage_script = $(shell mkdir -p $(OUT)/scripts && cp $(1) $(OUT)/scripts/ && echo $(OUT)/scripts/$(notdir $(1)))

.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn place cts route eco swap slew final gds views ci-place FORCE

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
pdn: $(OUT)/3_pdn.odb
place: $(OUT)/4_place.odb
cts: $(OUT)/5_cts.odb
route: $(OUT)/6_2_route.odb
eco: $(OUT)/6_3_eco.odb
swap: $(OUT)/$(SWAP_OUT).odb
slew: $(OUT)/$(FINAL_IN).odb
final: $(OUT)/6_final.odb
gds: $(OUT)/6_final.gds
views: $(OUT)/$(DESIGN_NAME)_ss.lib $(OUT)/$(DESIGN_NAME)_tt.lib $(OUT)/$(DESIGN_NAME)_ff.lib

# synthesis
$(OUT)/stamps/1_synth: FORCE
	@$(STAMP) $@ --design $(DESIGN_JSON) --settings $(KIT_SETTINGS) SYNTH_ --tools yosys \
	  --files flow/common/synth.tcl flow/py/synth_report.py $(SYNTH_MACRO_LIBS)

$(OUT)/1_synth.v: $(OUT)/stamps/1_synth
	@mkdir -p $(OUT)/logs $(OUT)/reports
	@$(RUN) $(OUT)/logs/1_synth.log -- $(YOSYS) -l $(OUT)/logs/1_synth.yosys.log -c flow/common/synth.tcl
	@python3 flow/py/synth_report.py $(OUT) > $(OUT)/1_synth.json

# floorplan, scan flops and taps
$(OUT)/stamps/2_floorplan: $(OUT)/1_synth.v FORCE
	@$(STAMP) $@ --settings $(KIT_SETTINGS) FLOORPLAN_ --tools openroad \
	  --files $(OUT)/1_synth.v $(OUT)/1_synth.json $(COMMON_TCL) $(MACRO_VIEWS) flow/common/scan.tcl \
	  flow/$(LEVEL)/floorplan.tcl flow/$(LEVEL)/tapcell.tcl $(FLOORPLAN_PIN_ORDER)

$(OUT)/2_floorplan.odb: $(OUT)/stamps/2_floorplan
	@$(RUN) $(OUT)/logs/2_floorplan.log -- $(OPENROAD) $(call stage_script,flow/$(LEVEL)/floorplan.tcl)

# power grid
$(OUT)/stamps/3_pdn: $(OUT)/2_floorplan.odb FORCE
	@$(STAMP) $@ --settings $(KIT_SETTINGS) PDN_ --tools openroad \
	  --files $(OUT)/2_floorplan.odb $(COMMON_TCL) $(MACRO_VIEWS) flow/$(LEVEL)/pdn.tcl

$(OUT)/3_pdn.odb: $(OUT)/stamps/3_pdn
	@$(RUN) $(OUT)/logs/3_pdn.log -- $(OPENROAD) $(call stage_script,flow/$(LEVEL)/pdn.tcl)

# placement and scan chains
$(OUT)/stamps/4_place: $(OUT)/3_pdn.odb FORCE
	@$(STAMP) $@ --settings $(KIT_SETTINGS) PLACE_ --tools openroad \
	  --files $(OUT)/3_pdn.odb $(COMMON_TCL) $(MACRO_VIEWS) flow/common/scan.tcl \
	  flow/$(LEVEL)/place.tcl $(SDC_FUNC) $(SDC_SHIFT)

$(OUT)/4_place.odb: $(OUT)/stamps/4_place
	@$(RUN) $(OUT)/logs/4_place.log -- $(OPENROAD) $(call stage_script,flow/$(LEVEL)/place.tcl)

# clock trees, then timing repair against them
$(OUT)/stamps/5_cts: $(OUT)/4_place.odb FORCE
	@$(STAMP) $@ --settings $(KIT_SETTINGS) PLACE_ CTS_ --tools openroad \
	  --files $(OUT)/4_place.odb $(COMMON_TCL) $(MACRO_VIEWS) flow/common/scan.tcl flow/$(LEVEL)/cts.tcl $(SDC_FUNC)

$(OUT)/5_cts.odb: $(OUT)/stamps/5_cts
	@$(RUN) $(OUT)/logs/5_cts.log -- $(OPENROAD) $(call stage_script,flow/$(LEVEL)/cts.tcl)

# global route with repair, fill, detailed route
$(OUT)/stamps/6_route: $(OUT)/5_cts.odb FORCE
	@$(STAMP) $@ --settings $(KIT_SETTINGS) ROUTE_ FLOW_TIMING_TCL --tools openroad \
	  --files $(OUT)/5_cts.odb $(COMMON_TCL) $(MACRO_VIEWS) flow/common/route.tcl flow/common/route_refresh.tcl flow/common/route_drt.tcl $(SDC_FUNC) $(FLOW_TIMING_TCL) $(ROUTE_CORNERS_TCL)

$(OUT)/6_2_route.odb: $(OUT)/stamps/6_route
	@FLOW_CORNERS="$(ROUTE_CORNERS)" $(RUN) $(OUT)/logs/6_route.log -- $(OPENROAD) $(call stage_script,flow/common/route.tcl)
ifeq ($(ROUTE_REFRESH),1)
	@FLOW_CORNERS="$(ROUTE_CORNERS)" $(RUN) $(OUT)/logs/6_route_refresh.log -- $(OPENROAD) $(call stage_script,flow/common/route_refresh.tcl)
endif
	@$(RUN) $(OUT)/logs/6_route_drt.log -- $(OPENROAD) $(call stage_script,flow/common/route_drt.tcl)

# repair of the last misses on the extracted routing; a level may bring its
# own session and route scripts (ECO_TCL, ECO_ROUTE_TCL)
ECO_SESSION_SCRIPT := $(or $(ECO_TCL),flow/common/eco.tcl)
ECO_ROUTE_SCRIPT := $(or $(ECO_ROUTE_TCL),flow/common/eco_route.tcl)
ECO_ROUTE_MODES := $(ECO_REROUTE) $(patsubst route:%,%,$(filter route:%,$(ECO_SESSIONS)))
ECO_HELD_FILES := $(if $(filter held,$(ECO_ROUTE_MODES)),flow/common/eco_held.sh flow/common/eco_fill.tcl flow/common/eco_held_route.tcl flow/py/held_route.py)
$(OUT)/stamps/6_eco: $(OUT)/6_2_route.odb FORCE
	@$(STAMP) $@ --settings $(KIT_SETTINGS) ROUTE_ ECO_ FLOW_TIMING_TCL --tools openroad \
	  --files $(OUT)/6_2_route.odb $(COMMON_TCL) $(MACRO_VIEWS) $(ECO_SESSION_SCRIPT) $(ECO_ROUTE_SCRIPT) $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_TIMING_TCL) $(ROUTE_CORNERS_TCL) $(ECO_EDITS_TCL) $(ECO_SETUP_TCL) $(ECO_HELD_FILES)

# Hold is repaired once more on the extracted routing, one session for each
# corner and mode that ECO_SESSIONS lists (corner:mode, or corner:mode:KIND
# for a session of another kind; slow+fast loads both corners), and the
# result is routed in detail. A route that stops with DRT-1231 is run again
# with that pin's net taken up too, up to ECO_ROUTE_ATTEMPTS times. With
# ECO_REROUTE set to held, only the nets that the sessions left without a wire
# are routed, beside every other wire held fixed (flow/common/eco_held.sh).
# The word route in ECO_SESSIONS routes what the sessions before it changed,
# and the sessions after it start again from that route's extraction; route:all
# or route:held names how that route is made, and route alone, as well as the
# route that ends the stage, takes ECO_REROUTE. The session before a route
# sees that route's mode as ECO_REROUTE. Each round that ends in a route
# before the last is kept as 6_3_eco.roundN.odb with a key of the stage's
# inputs and settings and of the sessions up to that route (ECO_SESSIONS past
# it, ECO_REROUTE, and ECO_HELD_* where no held route came yet, aside), and a
# later run with the same key starts from it. The sessions' database ahead of
# each route is kept as 6_3_eco.pending.odb with the same key, so that a run
# stopped in a route starts again at that route. With no session listed the
# routed database passes through.
$(OUT)/6_3_eco.odb: $(OUT)/stamps/6_eco
	@set -e; input=6_2_route; first=1; count=0; changes=0; \
	route_changes() { \
	  rm -f $(OUT)/6_3_eco.access_pins.txt; \
	  echo "6_eco: route of the changes ($$1)"; \
	  if [ "$$1" = held ]; then \
	    RUN="$(RUN)" OPENROAD="$(OPENROAD)" sh flow/common/eco_held.sh $(OUT) \
	      $(call stage_script,flow/common/eco_fill.tcl) $(call stage_script,flow/common/eco_held_route.tcl); \
	  else \
	    attempt=1; \
	    until $(RUN) $(OUT)/logs/6_eco_route.log -- $(OPENROAD) $(call stage_script,$(ECO_ROUTE_SCRIPT)); do \
	      pin=$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(OUT)/logs/6_eco_route.log | head -1); \
	      if [ -z "$$pin" ] || [ $$attempt -ge $(or $(ECO_ROUTE_ATTEMPTS),1) ]; then exit 1; fi; \
	      echo "6_eco: DRT-1231 at $$pin, its net is routed again"; \
	      echo $$pin >> $(OUT)/6_3_eco.access_pins.txt; \
	      attempt=$$((attempt + 1)); \
	    done; \
	  fi; \
	}; \
	round_key() { \
	  case "$$1" in *held*) held=;; *) held='^setting ECO_HELD_';; esac; \
	  { tail -n +2 $(OUT)/stamps/6_eco | grep -v -e '^setting ECO_SESSIONS=' -e '^setting ECO_REROUTE=' $${held:+-e "$$held"}; \
	    echo "sessions$$1"; } | sha256sum | cut -d ' ' -f 1; \
	}; \
	set -- $(ECO_SESSIONS) route; prefix=""; round=0; start=1; key=""; \
	while [ $$# -gt 0 ]; do \
	  if [ $$start = 1 ]; then \
	    start=0; n=0; sessions=0; rprefix=$$prefix; key=""; \
	    for token in "$$@"; do \
	      n=$$((n + 1)); \
	      case $$token in \
	        route|route:*) m=$${token#route}; m=$${m#:}; if [ -z "$$m" ]; then m=$(ECO_REROUTE); fi; rprefix="$$rprefix route:$$m"; break;; \
	        *) sessions=$$((sessions + 1)); rprefix="$$rprefix $$token";; \
	      esac; \
	    done; \
	    if [ $$# -gt $$n ] && [ $$sessions -gt 0 ]; then \
	      round=$$((round + 1)); key=$$(round_key "$$rprefix"); saved=$(OUT)/6_3_eco.round$$round; \
	      if [ -f $$saved.odb ] && [ -f $$saved.key ] && [ "$$(cat $$saved.key)" = "$$key" ]; then \
	        echo "6_eco: round $$round ($$rprefix ) is current in $$saved.odb"; \
	        cp $$saved.odb $(OUT)/6_3_eco.odb; \
	        shift $$n; count=$$((count + sessions)); prefix=$$rprefix; input=6_3_eco; first=1; changes=0; start=1; key=""; \
	        continue; \
	      fi; \
	    fi; \
	    pkey=""; \
	    if [ $$sessions -gt 0 ]; then \
	      pkey=$$(round_key "$$rprefix"); \
	      if [ -f $(OUT)/6_3_eco.pending.odb ] && [ "$$(cat $(OUT)/6_3_eco.pending.key 2>/dev/null)" = "$$pkey" ]; then \
	        echo "6_eco: the sessions of ($$rprefix ) are current in 6_3_eco.pending.odb, only their route runs"; \
	        cp $(OUT)/6_3_eco.pending.odb $(OUT)/6_3_eco_placed.odb; \
	        i=1; while [ $$i -lt $$n ]; do prefix="$$prefix $$1"; shift; i=$$((i + 1)); done; \
	        count=$$((count + sessions)); changes=1; \
	        continue; \
	      fi; \
	    fi; \
	  fi; \
	  session=$$1; shift; \
	  case $$session in route|route:*) \
	    rmode=$${session#route}; rmode=$${rmode#:}; if [ -z "$$rmode" ]; then rmode=$(ECO_REROUTE); fi; \
	    case $$rmode in all|held) ;; *) echo "6_eco: unknown route mode $$rmode in $$session" >&2; exit 1;; esac; \
	    prefix="$$prefix route:$$rmode"; \
	    if [ $$changes -gt 0 ]; then \
	      if [ -n "$$pkey" ]; then \
	        cp $(OUT)/6_3_eco_placed.odb $(OUT)/6_3_eco.pending.odb; echo $$pkey > $(OUT)/6_3_eco.pending.key; \
	      fi; \
	      route_changes $$rmode; input=6_3_eco; first=1; changes=0; \
	      if [ -n "$$key" ]; then \
	        cp $(OUT)/6_3_eco.odb $$saved.odb; echo $$key > $$saved.key; echo "6_eco: round $$round kept in $$saved.odb"; \
	      fi; \
	    fi; \
	    start=1; continue;; \
	  esac; \
	  prefix="$$prefix $$session"; \
	  corner=$${session%%:*}; rest=$${session#*:}; mode=$${rest%%:*}; kind=hold; \
	  if [ $$rest != $$mode ]; then kind=$${rest#*:}; fi; \
	  count=$$((count + 1)); last=0; rmode=$(ECO_REROUTE); \
	  case "$$1" in route) last=1;; route:*) last=1; rmode=$${1#route:};; esac; \
	  name=$$count.$$corner.$$mode.$$kind; \
	  if [ $$mode = shift ]; then sdc=$(SDC_SHIFT); else sdc=$(SDC_FUNC); fi; \
	  FLOW_CORNER=$${corner%%+*} FLOW_CORNERS="$$(echo $$corner | tr + ' ')" \
	  ECO_NAME=$$name ECO_KIND=$$kind ECO_MODE=$$mode ECO_SDC=$$sdc ECO_IN=$$input ECO_OUT=6_3_eco_placed \
	  ECO_FIRST=$$first ECO_LAST=$$last ECO_REROUTE=$$rmode \
	  $(RUN) $(OUT)/logs/6_eco.$$name.log -- $(OPENROAD) $(call stage_script,$(ECO_SESSION_SCRIPT)); \
	  input=6_3_eco_placed; first=0; changes=1; \
	done; \
	if [ $$count -eq 0 ]; then \
	  cp $(OUT)/6_2_route.odb $@; echo "6_eco: no session listed, the routed database passes through"; \
	fi

# Threshold swaps on the repaired routing (flow/common/eco_swap.tcl): one
# session for each mode that SWAP_SESSIONS lists, in order, each with the slow
# and fast corners loaded and the parasitics that a session of their own
# extracts from the routed layout first. A swap changes no wire, so nothing is routed again. With no
# session listed the stage is left out and the final stage takes the ECO's
# database.
SWAP_OUT := $(if $(strip $(SWAP_SESSIONS)),6_4_swap,6_3_eco)
# a level can give the stage its own script (SWAP_TCL)
SWAP_SCRIPT := $(or $(SWAP_TCL),flow/common/eco_swap.tcl)
FINAL_IN := $(if $(strip $(SLEW_TARGET_PS)),6_5_slew,$(SWAP_OUT))
export FINAL_IN
$(OUT)/stamps/6_swap: $(OUT)/6_3_eco.odb FORCE
	@$(STAMP) $@ --settings $(KIT_SETTINGS) SWAP_ FLOW_TIMING_TCL --tools openroad \
	  --files $(OUT)/6_3_eco.odb $(COMMON_TCL) $(MACRO_VIEWS) $(SWAP_SCRIPT) $(SDC_FUNC) $(SDC_SHIFT)

$(OUT)/6_4_swap.odb: $(OUT)/stamps/6_swap
	@set -e; input=6_3_eco; count=0; \
	SWAP_IN=6_3_eco SWAP_OUT=none SWAP_MODE=func SWAP_SDC=$(SDC_FUNC) SWAP_FIRST=1 SWAP_NAME=0.extract \
	  SWAP_SPEF=$(OUT)/6_4_swap.routed.spef \
	  $(RUN) $(OUT)/logs/6_swap.0.extract.log -- $(OPENROAD) $(call stage_script,$(SWAP_SCRIPT)); \
	for mode in $(SWAP_SESSIONS); do \
	  count=$$((count + 1)); \
	  case $$mode in func) sdc=$(SDC_FUNC);; shift) sdc=$(SDC_SHIFT);; *) echo "6_swap: unknown mode $$mode" >&2; exit 1;; esac; \
	  SWAP_IN=$$input SWAP_OUT=6_4_swap SWAP_MODE=$$mode SWAP_SDC=$$sdc SWAP_FIRST=0 SWAP_NAME=$$count.$$mode \
	  SWAP_SPEF=$(OUT)/6_4_swap.routed.spef \
	  $(RUN) $(OUT)/logs/6_swap.$$count.$$mode.log -- $(OPENROAD) $(call stage_script,$(SWAP_SCRIPT)); \
	  input=6_4_swap; \
	done

# Buffers for the last slew misses (SLEW_TARGET_PS set), after the threshold
# swaps, whose parasitics it reads: a session lists the nets with a pin over
# the target at either corner (flow/common/eco_slew.tcl), each gets a buffer
# halfway along or one for each group of its sinks (flow/py/slew_buffers.py),
# the gaps are filled again, and the changed nets alone are routed beside
# every other wire held (flow/py/held_route.py hold, flow/common/slew_route.tcl).
# Their wires go back into the full layout through DEF
# (flow/py/def_splice.py), which keeps the router's patches that the Python
# wire decoder cannot copy. A route left with violations stops the stage.
SLEW_FILES := flow/common/eco_slew.tcl flow/py/slew_buffers.py flow/common/slew_fill.tcl flow/py/held_route.py \
  flow/common/slew_route.tcl flow/common/write_def.tcl flow/py/def_splice.py flow/common/slew_read.tcl
$(OUT)/stamps/6_slew: $(OUT)/$(SWAP_OUT).odb FORCE
	@test "$(SWAP_OUT)" = 6_4_swap || { echo "6_slew: the slew stage reads the threshold swap stage's parasitics, so SWAP_SESSIONS must be set" >&2; exit 1; }
	@$(STAMP) $@ --settings $(KIT_SETTINGS) SLEW_ ROUTE_ --tools openroad \
	  --files $(OUT)/6_4_swap.odb $(OUT)/6_4_swap.routed.spef $(COMMON_TCL) $(MACRO_VIEWS) $(SLEW_FILES) $(SDC_FUNC)

$(OUT)/6_5_slew.odb: $(OUT)/stamps/6_slew
	@set -e; \
	SLEW_IN=6_4_swap SLEW_SPEF=$(OUT)/6_4_swap.routed.spef SLEW_SDC=$(SDC_FUNC) SLEW_NETS=$(OUT)/6_5_slew.nets.tsv \
	  $(RUN) $(OUT)/logs/6_slew.list.log -- $(OPENROAD) $(call stage_script,flow/common/eco_slew.tcl); \
	$(RUN) $(OUT)/logs/6_slew.buffers.log -- openroad -python -no_init -no_splash -exit flow/py/slew_buffers.py \
	  $(OUT)/6_4_swap.odb $(OUT)/6_5_slew.nets.tsv $(OUT)/6_5_slew_buffered.odb $(OUT)/6_5_slew.changed \
	  --master $(SLEW_BUFFER) --group $(SLEW_GROUP) --fill-cells "$(KIT_FILL_CELLS)"; \
	SLEW_FILL_IN=6_5_slew_buffered SLEW_FILL_OUT=6_5_slew_filled \
	  $(RUN) $(OUT)/logs/6_slew.fill.log -- $(OPENROAD) $(call stage_script,flow/common/slew_fill.tcl); \
	$(RUN) $(OUT)/logs/6_slew.hold.log -- openroad -python -no_init -no_splash -exit flow/py/held_route.py hold \
	  $(OUT)/6_5_slew_filled.odb $(OUT)/6_5_slew_held.def $(OUT)/6_5_slew_held.nets --main $(OUT)/6_5_slew_held_main.odb; \
	sort $(OUT)/6_5_slew_held.nets > $(OUT)/6_5_slew_held.sorted; sort $(OUT)/6_5_slew.changed > $(OUT)/6_5_slew.sorted; \
	cmp -s $(OUT)/6_5_slew_held.sorted $(OUT)/6_5_slew.sorted || { echo "6_slew: the nets left to route are not the changed nets" >&2; exit 1; }; \
	SLEW_HELD_DEF=$(OUT)/6_5_slew_held.def SLEW_ROUTED_ODB=$(OUT)/6_5_slew_routed.odb SLEW_ROUTED_DEF=$(OUT)/6_5_slew_routed.def \
	  $(RUN) $(OUT)/logs/6_slew.route.log -- openroad -no_init -no_splash -exit -threads $(SLEW_ROUTE_THREADS) \
	  $(call stage_script,flow/common/slew_route.tcl); \
	violations=$$(grep -c '^violation type' $(OUT)/reports/6_5_slew.drc.rpt || true); \
	echo "6_slew: the route of the changed nets left $$violations violations"; \
	test "$$violations" -eq 0 || exit 1; \
	WRITE_DEF_IN=$(OUT)/6_5_slew_filled.odb WRITE_DEF_OUT=$(OUT)/6_5_slew_main.def \
	  $(RUN) $(OUT)/logs/6_slew.write_def.log -- $(OPENROAD) $(call stage_script,flow/common/write_def.tcl); \
	python3 flow/py/def_splice.py merge $(OUT)/6_5_slew_main.def $(OUT)/6_5_slew_routed.def $(OUT)/6_5_slew.changed $(OUT)/6_5_slew_merged.def; \
	SLEW_MERGED_DEF=$(OUT)/6_5_slew_merged.def SLEW_MERGED_ODB=$(OUT)/6_5_slew_merged.odb \
	  $(RUN) $(OUT)/logs/6_slew.read.log -- $(OPENROAD) $(call stage_script,flow/common/slew_read.tcl); \
	$(RUN) $(OUT)/logs/6_slew.check.log -- openroad -python -no_init -no_splash -exit flow/py/def_splice.py check \
	  $(OUT)/6_5_slew_filled.odb $(OUT)/6_5_slew_routed.odb $(OUT)/6_5_slew_merged.odb $(OUT)/6_5_slew.changed $@; \
	rm -f $(OUT)/6_5_slew_held.def $(OUT)/6_5_slew_main.def $(OUT)/6_5_slew_merged.def $(OUT)/6_5_slew_routed.def \
	  $(OUT)/6_5_slew_held_main.odb $(OUT)/6_5_slew_merged.odb

# final database, netlists, DEF and extracted parasitics
$(OUT)/stamps/6_final: $(OUT)/$(FINAL_IN).odb FORCE
	@$(STAMP) $@ --settings $(KIT_SETTINGS) FLOW_TIMING_TCL --tools openroad \
	  --files $(OUT)/$(FINAL_IN).odb $(COMMON_TCL) $(MACRO_VIEWS) flow/common/final.tcl $(SDC_FUNC) $(FLOW_TIMING_TCL)

$(OUT)/6_final.odb: $(OUT)/stamps/6_final
	@$(RUN) $(OUT)/logs/6_final.log -- $(OPENROAD) $(call stage_script,flow/common/final.tcl)

# GDS: the DEF streamed with the kit's cell layouts (and the partitions' GDS at the top)
$(OUT)/stamps/6_gds: $(OUT)/6_final.odb FORCE
	@$(STAMP) $@ --settings KIT_ GDS_ --tools klayout \
	  --files $(OUT)/6_final.def flow/py/gds.py $(KIT_GDS) $(GDS_MACROS)

$(OUT)/6_final.gds: $(OUT)/stamps/6_gds
	@$(RUN) $(OUT)/logs/6_gds.log -- $(PYTHON_EXE) flow/py/gds.py --def $(OUT)/6_final.def --top $(DESIGN_NAME) \
	  --tech $(KIT_KLAYOUT_TECH) --lefs $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(DESIGN_MACRO_LEFS) \
	  --gds $(KIT_GDS) $(GDS_MACROS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@

# timing views, one corner a session, and the abstract
# A level that forwards clocks (VIEW_ARCS_GROUPS in its config) gets the
# transmit arcs measured in the same session added to each view.
$(OUT)/stamps/7_views: $(OUT)/6_final.odb FORCE
	@$(STAMP) $@ --settings $(KIT_SETTINGS) FLOW_TIMING_TCL VIEW_ARCS_GROUPS --tools openroad \
	  --files $(OUT)/6_final.odb $(OUT)/6_final.spef $(COMMON_TCL) flow/common/views.tcl $(SDC_FUNC) $(FLOW_TIMING_TCL) \
	  $(if $(VIEW_ARCS_GROUPS),flow/common/tx_arcs.tcl flow/py/view_arcs.py)

# $(call view_arcs,suffix)
view_arcs = $(if $(VIEW_ARCS_GROUPS),@python3 flow/py/view_arcs.py --form pins --mode func \
  --lib $(OUT)/$(DESIGN_NAME)_$(1).model.lib --arcs $(OUT)/$(DESIGN_NAME)_$(1).arcs.tsv --out $(OUT)/$(DESIGN_NAME)_$(1).lib \
  >> $(OUT)/logs/7_views_$(1).log 2>&1 || { tail -3 $(OUT)/logs/7_views_$(1).log; exit 1; })

$(OUT)/$(DESIGN_NAME)_ss.lib: $(OUT)/stamps/7_views
	@FLOW_CORNER=slow VIEW_SUFFIX=ss $(RUN) $(OUT)/logs/7_views_ss.log -- $(OPENROAD) $(call stage_script,flow/common/views.tcl)
	$(call view_arcs,ss)

$(OUT)/$(DESIGN_NAME)_tt.lib: $(OUT)/stamps/7_views
	@FLOW_CORNER=typical VIEW_SUFFIX=tt $(RUN) $(OUT)/logs/7_views_tt.log -- $(OPENROAD) $(call stage_script,flow/common/views.tcl)
	$(call view_arcs,tt)

$(OUT)/$(DESIGN_NAME)_ff.lib: $(OUT)/stamps/7_views
	@FLOW_CORNER=fast VIEW_SUFFIX=ff $(RUN) $(OUT)/logs/7_views_ff.log -- $(OPENROAD) $(call stage_script,flow/common/views.tcl)
	$(call view_arcs,ff)

# checks that gate a landing; always run, since they judge the committed constraints
ci-place: $(OUT)/4_place.odb
	@FLOW_CHECK_MODE=func FLOW_CHECK_SDC=$(SDC_FUNC) \
	  $(RUN) $(OUT)/logs/ci_place_func.log -- $(OPENROAD) $(call stage_script,flow/common/check_place.tcl)
	@FLOW_CHECK_MODE=shift FLOW_CHECK_SDC=$(SDC_SHIFT) \
	  $(RUN) $(OUT)/logs/ci_place_shift.log -- $(OPENROAD) $(call stage_script,flow/common/check_place.tcl)

FORCE:
