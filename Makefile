# ----------------------------------------------------------------------------
# Makefile  Sabang-RSD implementation flow
# ----------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
CONFIG    ?= flow/config.mk
WORK      ?= build/flow
RTL       ?= $(sort $(wildcard rtl/*.sv))
NUM_CORES := 8

STAMPS    = $(WORK)/stamps
RESULTS   = $(WORK)/results/asap7/sabang_rsd/base
REPORTS   = $(WORK)/reports/asap7/sabang_rsd/base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(abspath $(CONFIG)) \
       WORK_HOME=$(abspath $(WORK)) NUM_CORES=$(NUM_CORES)

FLOORPLAN_SCRIPTS = $(addprefix flow/scripts/,floorplan_size.tcl scan_swap.tcl pins.tcl \
                      macro_place.tcl blockages.tcl pdn.tcl post_pdn.tcl pdn_mesh.tcl pdn_vias.tcl \
                      spare_cells.tcl)
PLACE_SCRIPTS     = flow/scripts/clone.tcl flow/scripts/groups.tcl flow/scripts/scan_stitch.tcl flow/scripts/supply_connect.tcl
CTS_SCRIPTS       = flow/scripts/clock_prepare.tcl flow/scripts/clock_attach.tcl flow/scripts/post_cts.tcl \
                    flow/scripts/enable_tree.tcl flow/scripts/groups.tcl flow/scripts/spare_guard.tcl
ROUTE_SCRIPTS     = flow/scripts/fastroute.tcl flow/scripts/grt_layers.tcl flow/scripts/grt_start.tcl \
                    flow/scripts/grt_end.tcl flow/scripts/spare_guard.tcl
ECO_SCRIPTS       = flow/scripts/eco.tcl flow/scripts/eco_extract.tcl flow/scripts/layer_rc.tcl flow/scripts/groups.tcl \
                    flow/scripts/spare_guard.tcl
FINAL_SCRIPTS     = flow/scripts/layer_rc.tcl

.PHONY: all synth floorplan place cts grt route eco final gds check clean
all: place

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------
# A stage runs again when the content hash of its inputs differs from its
# stamp: the upstream stamp, its sections of the configuration and its files.
SECTION_AWK = { line[NR] = $$0 } \
  END { n = split(want, names, "|"); \
        for (i = 1; i <= NR; i++) { \
          if (line[i] ~ /^\# -+$$/ && line[i + 2] ~ /^\# -+$$/) { title = substr(line[i + 1], 3); i += 2; continue } \
          for (k = 1; k <= n; k++) if (title == names[k]) print line[i] } }

stage_hash = { $(if $(1),cat $(STAMPS)/$(1);) \
               for config in $(sort flow/config.mk $(CONFIG)); do awk -v want='$(2)' '$(SECTION_AWK)' $$config; done; \
               for file in $(3); do echo "$$file"; cat "$$file"; done; } | sha256sum | cut -c1-16

# $(1) stage, $(2) upstream stage, $(3) configuration sections, $(4) files,
# $(5) result that must exist, $(6) ORFS targets that run the stage, $(7) the
# ORFS clean target (default clean_<stage>), or a shell command after "sh:".
# After synthesis the do- targets are used, which skip ORFS's own date checks,
# so that only the stamps decide what runs.
define run_stage
	@mkdir -p $(STAMPS)
	@hash=$$($(call stage_hash,$(2),$(3),$(4))); \
	if [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ] && [ -f $(RESULTS)/$(5) ]; then \
	  echo "$(1): inputs unchanged ($$hash)"; \
	else \
	  rm -f $(STAMPS)/$(1) && \
	  $(if $(filter sh:%,$(7)),$(patsubst sh:%,%,$(7)),$(ORFS) $(if $(7),$(7),clean_$(1))) && \
	  start=$$(date +%s) && $(ORFS) $(6) && \
	  echo "$(1): $$(( $$(date +%s) - start )) s" >> $(WORK)/stage_times.txt && \
	  echo "$$hash" > $(STAMPS)/$(1); \
	fi
endef

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------
synth:
	$(call run_stage,synth,,Design|Synthesis,$(RTL) constraints/func.sdc constraints/grade.tcl flow/scripts/synth_memories.tcl,1_synth.odb,synth)

floorplan: synth
	$(call run_stage,floorplan,synth,Floorplan,$(FLOORPLAN_SCRIPTS),2_floorplan.odb,do-floorplan)

place: floorplan
	$(call run_stage,place,floorplan,Placement,$(PLACE_SCRIPTS),3_place.odb,do-place)

cts: place
	$(call run_stage,cts,place,Clock tree,$(CTS_SCRIPTS) constraints/func.sdc constraints/grade.tcl,4_cts.odb,do-cts)

grt: cts
	$(call run_stage,grt,cts,Routing,$(ROUTE_SCRIPTS),5_1_grt.odb,do-5_1_grt,clean_route)

# Detailed routing is most of the run, so it gets more threads. Its result
# depends on the thread count, which is pinned here.
route: private NUM_CORES := 14
route: grt
	$(call run_stage,route,grt,Routing|Detailed routing,$(ROUTE_SCRIPTS),5_route.odb,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,sh:rm -f $(RESULTS)/5_2_route.odb $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb)

# The ECO stage writes 6_1_fill.odb, so the final stage starts from its report.
eco: route
	$(call run_stage,eco,route,ECO,$(ECO_SCRIPTS),6_1_fill.odb,run RUN_SCRIPT=$(abspath flow/scripts/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco,sh:rm -f $(RESULTS)/6_1_fill.odb)

final: eco
	$(call run_stage,final,eco,Final,$(FINAL_SCRIPTS),6_final.odb,do-6_1_fill.sdc do-6_final.sdc do-6_report,sh:rm -f $(RESULTS)/6_final.odb)

gds: final
	$(call run_stage,gds,final,Final,,6_final.gds,do-gds,sh:rm -f $(RESULTS)/6_final.gds)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
SETTINGS = FLOORPLAN_UTILIZATION FLOORPLAN_ASPECT MIN_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE_CELLS

check: place
	$(ORFS) $(addprefix print-,$(SETTINGS)) > $(WORK)/flow_settings.txt
	RESULTS_DIR=$(abspath $(RESULTS)) FLOW_SETTINGS=$(abspath $(WORK)/flow_settings.txt) \
	  openroad -no_init -no_splash -exit flow/scripts/check_floorplan.tcl

clean:
	rm -rf $(WORK)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The machine's sign-off command judges the final layout, then the project's
# own checks run on the same database. A check that fails counts as open when
# tb/pending lists its key, and as failed otherwise.
FINAL       = $(RESULTS)/6_final.odb
FINAL_SPEF  = $(RESULTS)/6_final.spef
XPROP       = checks/xprop.sh
OWN         = build/own_checks
OWN_CHECKS  = xprop scan_shift slvt_share stage_balance_1200 stage_balance_1066 clone_loads floorplan counter_read spare_cells \
              supply_space

.PHONY: signoff signoff-run signoff-release own-checks sources picture views views-check release-views $(addprefix own-,$(OWN_CHECKS))

# The recorded run, the own checks and the views check go side by side.
signoff: views
	@status=0; \
	$(MAKE) --no-print-directory -j 3 SIGNOFF_JOBS=10 signoff-run own-checks views-check || status=1; \
	cat $(WORK)/stage_times.txt; \
	exit $$status

# The whole run writes its figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 11

# Both speed grades judge the one layout, one after the other, since each run
# records its figures in runs/signoff.csv; the second runs even if the first
# fails.
signoff-run:
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out build/signoff/sabang_rsd_1200 || status=1; \
	signoff run $(SIGNOFF_BASE) -j $(SIGNOFF_JOBS) --record --out build/signoff/sabang_rsd || status=1; \
	exit $$status

# A release run compares its figures with the record, so it follows a
# recorded run and cannot record itself.
signoff-release:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release --out build/signoff/release

own-checks:
	@mkdir -p $(OWN); passed=0; open=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory own-$$check > $(OWN)/$$check.log 2>&1; then \
	    passed=$$((passed + 1)); echo "$$check: PASS"; \
	  elif grep -q "^$$check " tb/pending; then \
	    open=$$((open + 1)); echo "$$check: FAIL, pending"; tail -3 $(OWN)/$$check.log; \
	  else \
	    failed=$$((failed + 1)); echo "$$check: FAIL"; tail -3 $(OWN)/$$check.log; \
	  fi; \
	done; \
	echo "own checks: $$passed passed, $$open open, $$failed failed"; \
	test $$failed -eq 0

own-xprop:
	bash $(XPROP)

own-scan_shift:
	bash checks/scan_shift.sh $(FINAL) $(REPORTS)/scan_chains.rpt

own-slvt_share:
	DATABASE=$(abspath $(FINAL)) openroad -no_init -no_splash -exit checks/slvt_share.tcl

# The stage spread at each speed grade, against 15% of the grade's period
own-stage_balance_1200 own-stage_balance_1066: own-stage_balance_%:
	SABANG_GRADE=$* DATABASE=$(abspath $(FINAL)) SPEF=$(abspath $(FINAL_SPEF)) \
	  openroad -no_init -no_splash -exit checks/stage_balance.tcl

own-clone_loads:
	DATABASE=$(abspath $(FINAL)) openroad -no_init -no_splash -exit checks/clone_loads.tcl

own-counter_read:
	bash checks/counter_read.sh rtl

# SPARE_USED names the list of spares that a change has taken, if any.
own-spare_cells:
	DATABASE=$(abspath $(FINAL)) SPARE_REPORT=$(abspath $(REPORTS)/spare_cells.rpt) \
	  SCAN_CHAINS=$(abspath $(REPORTS)/scan_chains.rpt) $(if $(SPARE_USED),SPARE_USED=$(abspath $(SPARE_USED))) \
	  openroad -no_init -no_splash -exit checks/spare_cells.tcl

# Every gap on M8 and M9 over the whole die, short edges and corners included
own-supply_space:
	@mkdir -p build/checks
	python3 checks/supply_space.py --gds $(RESULTS)/6_final.gds --report build/checks/supply_space.rpt

own-floorplan:
	$(ORFS) $(addprefix print-,$(SETTINGS)) > $(WORK)/flow_settings.txt
	RESULTS_DIR=$(abspath $(RESULTS)) PLACED_ODB=$(abspath $(FINAL)) FLOW_SETTINGS=$(abspath $(WORK)/flow_settings.txt) \
	  openroad -no_init -no_splash -exit flow/scripts/check_floorplan.tcl

# Hand-off views. Each corner's timing model is written in a session of its
# own, since with both corners loaded the fast view takes slow delays. ASAP7
# has one set of extraction rules, so one SPEF serves both corners. One pair
# of models serves both speed grades (flow/scripts/views.tcl), and each mode's
# constraints are written at each grade, the base grade's under the names of
# the releases before the grades.
VIEWS         = build/views
VIEW_MODES    = func shift
VIEW_GRADES   = 1066 1200
BASE_GRADE    = 1066
FLOW_GRADE    = 1200
HANDOFF       = handoff
REFERENCE_LEF = handoff/release_1.5/sabang_rsd.lef

view_sdc  = $(patsubst %,sabang_rsd$(if $(filter-out $(BASE_GRADE),$(1)),_$(1))_%.sdc,$(VIEW_MODES))
VIEW_SDC  = $(foreach grade,$(VIEW_GRADES),$(call view_sdc,$(grade)))
VIEW_LIST = sabang_rsd.lef sabang_rsd_slow.lib sabang_rsd_fast.lib $(VIEW_SDC)

# $(1) ORFS command of the build, $(2) its results, $(3) the views folder
define write_views
	@mkdir -p $(3)
	for corner in slow fast; do \
	  $(1) run RUN_SCRIPT=$(abspath flow/scripts/views.tcl) RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner || exit 1; \
	done
	for grade in $(VIEW_GRADES); do \
	  for mode in $(VIEW_MODES); do \
	    $(1) run RUN_SCRIPT=$(abspath flow/scripts/views_sdc.tcl) RUN_LOG_NAME_STEM=views_$${mode}_$$grade \
	      VIEWS_MODE=$$mode VIEWS_GRADE=$$grade || exit 1; \
	  done; \
	done
	cp $(addprefix $(2)/,$(VIEW_LIST)) $(3)/
	cp $(2)/6_final.gds  $(3)/sabang_rsd.gds
	cp $(2)/6_final.v    $(3)/sabang_rsd.v
	cp $(2)/6_final.spef $(3)/sabang_rsd.spef
endef

views: gds
	$(call write_views,$(ORFS),$(RESULTS),$(VIEWS))

# The views against the layout, the pin plan, each grade's port budgets and
# release 1.5's abstract, then the clock insertion delay at each corner and
# the hand-off report's tables. The insertion delay does not depend on the
# core period (equal at both grades on release 1.5's database), so it is
# measured at the grade that the flow implements.
views-check: views
	python3 checks/views_check.py --views $(VIEWS) --grades $(VIEW_GRADES) --reference-lef $(REFERENCE_LEF)
	for corner in slow fast; do \
	  CORNER=$$corner SABANG_GRADE=$(FLOW_GRADE) openroad -no_init -no_splash -exit checks/clock_insertion.tcl || exit 1; \
	done
	python3 checks/handoff_tables.py --grades $(VIEW_GRADES) --output build/checks/handoff_tables.rst

# The abstract, the timing models and the mode constraints are committed for
# the chip. Sign-off's rebuilt check holds them equal to the views just built.
release-views: views
	@mkdir -p $(HANDOFF)
	cp $(addprefix $(VIEWS)/,$(VIEW_LIST)) $(HANDOFF)/

# Layout pictures of the final database for the README: routed, and the
# cells alone with the spare cells highlighted
picture: final
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(abspath $(FINAL)) PICTURE_PNG=$(abspath build/layout_final.png) \
	  openroad -no_init -no_splash -exit flow/scripts/layout_picture.tcl
	convert build/layout_final.png -resize 70% -colors 24 runs/layout_final.png
	QT_QPA_PLATFORM=offscreen PICTURE_HIGHLIGHT="spare_*" PICTURE_ODB=$(abspath $(FINAL)) \
	  PICTURE_PNG=$(abspath build/layout_spares.png) openroad -no_init -no_splash -exit flow/scripts/layout_picture.tcl
	convert build/layout_spares.png -resize 70% -colors 24 runs/layout_spares.png

# Bump feed points for the static drop analysis, from the floorplan's grid
sources: floorplan
	DATABASE=$(abspath $(RESULTS)/2_floorplan.odb) OUTPUT=$(abspath signoff/power_sources.toml) \
	  openroad -no_init -no_splash -exit flow/scripts/bump_sources.tcl

# ----------------------------------------------------------------------------
# Verification and continuous integration
# ----------------------------------------------------------------------------
# The implementation grade's configuration carries the faults and the
# release run; the base grade's is judged on the same layout.
SIGNOFF_CONFIG = signoff/sabang_rsd_1200.toml
SIGNOFF_BASE   = signoff/sabang_rsd.toml
PLACED         = $(RESULTS)/3_place.odb

.PHONY: ci bench mutants crosscheck early clones xprop supply-space-cases

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff_function

crosscheck:
	python3 model/crosscheck.py 4 7

xprop:
	bash checks/xprop.sh

# The supply spacing check on small layouts with and without violations
supply-space-cases:
	python3 tests/space/test_supply_space.py

# The early sign-off of both speed grades on the placed database
early: place
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED) --out build/signoff_early_1200 || status=1; \
	signoff run $(SIGNOFF_BASE) --early $(PLACED) --out build/signoff_early || status=1; \
	exit $$status

clones: place
	DATABASE=$(abspath $(PLACED)) openroad -no_init -no_splash -exit checks/clone_loads.tcl

# Three groups run side by side, each step even after an earlier one failed:
# the flow to placement and the checks on its database (8 threads), the
# function checks of sign-off (6 jobs) and the short steps (one thread each).
CI_FLOW     = place early check clones
CI_FUNCTION = mutants
CI_SHORT    = crosscheck xprop own-counter_read supply-space-cases
CI_GROUPS   = flow function short
CI_STEPS    = $(CI_FLOW) $(CI_FUNCTION) $(CI_SHORT)
MUTANT_JOBS = 6

mutants: private SIGNOFF_JOBS := $(MUTANT_JOBS)

ci:
	@mkdir -p build/ci; rm -f build/ci/*.log; start=$$(date +%s); \
	for group in $(CI_GROUPS); do \
	  $(MAKE) --no-print-directory ci-$$group > build/ci/$$group.log 2>&1 & \
	done; \
	wait; \
	cat $(addprefix build/ci/,$(addsuffix .log,$(CI_GROUPS))); \
	grep -h '^=== .* \(passed\|FAILED\) in' build/ci/*.log; \
	passed=$$(cat build/ci/*.log | grep -c '^=== .* passed in'); \
	failed=$$(cat build/ci/*.log | grep -c '^=== .* FAILED in'); \
	missing=$$(( $(words $(CI_STEPS)) - passed - failed )); \
	echo "$$passed passed, $$failed failed, $$missing not run, $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0 -a $$missing -eq 0

define ci_group
	@for step in $(1); do \
	  echo "=== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then echo "=== $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else echo "=== $$step FAILED in $$(( $$(date +%s) - start )) s"; fi; \
	done
endef

.PHONY: $(addprefix ci-,$(CI_GROUPS))
ci-flow:
	$(call ci_group,$(CI_FLOW))

ci-function:
	$(call ci_group,$(CI_FUNCTION))

ci-short:
	$(call ci_group,$(CI_SHORT))
