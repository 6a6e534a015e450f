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
PLACE_SCRIPTS     = flow/scripts/clone.tcl flow/scripts/scan_stitch.tcl flow/scripts/supply_connect.tcl
CTS_SCRIPTS       = flow/scripts/clock_prepare.tcl flow/scripts/clock_attach.tcl flow/scripts/post_cts.tcl \
                    flow/scripts/spare_guard.tcl
ROUTE_SCRIPTS     = flow/scripts/fastroute.tcl flow/scripts/grt_layers.tcl flow/scripts/grt_start.tcl \
                    flow/scripts/grt_end.tcl flow/scripts/spare_guard.tcl
ECO_SCRIPTS       = flow/scripts/eco.tcl flow/scripts/eco_extract.tcl flow/scripts/layer_rc.tcl \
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
	$(call run_stage,synth,,Design|Synthesis,$(RTL) constraints/func.sdc flow/scripts/synth_memories.tcl,1_synth.odb,synth)

floorplan: synth
	$(call run_stage,floorplan,synth,Floorplan,$(FLOORPLAN_SCRIPTS),2_floorplan.odb,do-floorplan)

place: floorplan
	$(call run_stage,place,floorplan,Placement,$(PLACE_SCRIPTS),3_place.odb,do-place)

cts: place
	$(call run_stage,cts,place,Clock tree,$(CTS_SCRIPTS) constraints/func.sdc,4_cts.odb,do-cts)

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
# signoff/pending lists its key, and as failed otherwise.
FINAL       = $(RESULTS)/6_final.odb
FINAL_SPEF  = $(RESULTS)/6_final.spef
XPROP       = checks/xprop.sh
OWN         = build/own_checks
OWN_CHECKS  = xprop scan_shift slvt_share stage_balance clone_loads floorplan counter_read spare_cells

.PHONY: signoff signoff-run signoff-release own-checks sources picture views views-check release-views $(addprefix own-,$(OWN_CHECKS))

# Both configurations' recorded runs go side by side, with the jobs shared.
signoff: views eco2-views eco2-synth
	@status=0; \
	$(MAKE) --no-print-directory -j 2 SIGNOFF_JOBS=7 signoff-run eco2-signoff-run || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory eco2-own-checks || status=1; \
	cat $(WORK)/stage_times.txt $(ECO2_WORK)/stage_times.txt; \
	exit $$status

# The whole run writes its figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 11

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out build/signoff/sabang_rsd

# A release run compares its figures with the record, so it follows a
# recorded run and cannot record itself.
signoff-release:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release --out build/signoff/release

own-checks:
	@mkdir -p $(OWN); passed=0; open=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory own-$$check > $(OWN)/$$check.log 2>&1; then \
	    passed=$$((passed + 1)); echo "$$check: PASS"; \
	  elif grep -q "^$$check " signoff/pending; then \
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

own-stage_balance:
	DATABASE=$(abspath $(FINAL)) SPEF=$(abspath $(FINAL_SPEF)) \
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

own-floorplan:
	$(ORFS) $(addprefix print-,$(SETTINGS)) > $(WORK)/flow_settings.txt
	RESULTS_DIR=$(abspath $(RESULTS)) PLACED_ODB=$(abspath $(FINAL)) FLOW_SETTINGS=$(abspath $(WORK)/flow_settings.txt) \
	  openroad -no_init -no_splash -exit flow/scripts/check_floorplan.tcl

# Hand-off views. Each corner's timing model is written in a session of its
# own, since with both corners loaded the fast view takes slow delays. ASAP7
# has one set of extraction rules, so one SPEF serves both corners.
VIEWS      = build/views
VIEW_MODES = func shift
HANDOFF    = handoff

# $(1) ORFS command of the build, $(2) its results, $(3) the views folder
define write_views
	@mkdir -p $(3)
	for corner in slow fast; do \
	  $(1) run RUN_SCRIPT=$(abspath flow/scripts/views.tcl) RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
	  $(1) run RUN_SCRIPT=$(abspath flow/scripts/views_sdc.tcl) RUN_LOG_NAME_STEM=views_$$mode VIEWS_MODE=$$mode || exit 1; \
	done
	cp $(addprefix $(2)/sabang_rsd,.lef _slow.lib _fast.lib $(VIEW_MODES:%=_%.sdc)) $(3)/
	cp $(2)/6_final.gds  $(3)/sabang_rsd.gds
	cp $(2)/6_final.v    $(3)/sabang_rsd.v
	cp $(2)/6_final.spef $(3)/sabang_rsd.spef
endef

views: gds
	$(call write_views,$(ORFS),$(RESULTS),$(VIEWS))

# The views against the layout, the pin plan and the port budgets, then the
# clock insertion delay at each corner and the hand-off report's tables
views-check: views
	python3 checks/views_check.py --views $(VIEWS)
	for corner in slow fast; do \
	  CORNER=$$corner openroad -no_init -no_splash -exit checks/clock_insertion.tcl || exit 1; \
	done
	python3 checks/handoff_tables.py --output build/checks/handoff_tables.rst

# The abstract, the timing models and the mode constraints are committed for
# the chip. Sign-off's rebuilt check holds them equal to the views just built.
release-views: views
	@mkdir -p $(HANDOFF)
	cp $(addprefix $(VIEWS)/sabang_rsd,.lef _slow.lib _fast.lib $(VIEW_MODES:%=_%.sdc)) $(HANDOFF)/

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
SIGNOFF_CONFIG = signoff/sabang_rsd.toml
PLACED         = $(RESULTS)/3_place.odb

.PHONY: ci bench mutants crosscheck early clones xprop

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff_function

crosscheck:
	python3 model/crosscheck.py 4 7

xprop:
	bash checks/xprop.sh

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED) --out build/signoff_early

clones: place
	DATABASE=$(abspath $(PLACED)) openroad -no_init -no_splash -exit checks/clone_loads.tcl

# Four groups run side by side, each step even after an earlier one failed:
# the flow to placement and the checks on its database (8 threads), the
# function checks of sign-off (6 jobs), the short steps (one thread each) and
# the lock, design and bench of ECO 2's patched copy (2 jobs).
CI_FLOW     = place early check clones
CI_FUNCTION = mutants
CI_SHORT    = crosscheck xprop own-counter_read
CI_ECO2     = eco2-bench
CI_GROUPS   = flow function short eco2
CI_STEPS    = $(CI_FLOW) $(CI_FUNCTION) $(CI_SHORT) $(CI_ECO2)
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

ci-eco2:
	$(call ci_group,$(CI_ECO2))

# ----------------------------------------------------------------------------
# ECO 2: failure reports with correction disabled (release 1.4)
# ----------------------------------------------------------------------------
# The release 1.3 sources stay as they are. The patches in eco/ are applied
# to a copy under build/, whose synthesis is the equivalence reference, and
# the ECO stage wires spare cells into a copy of the 1.3 final database in
# the metal layers alone.
ECO2            = build/eco2
ECO2_SOURCE     = $(ECO2)/src
ECO2_WORK       = $(ECO2)/flow
ECO2_RESULTS    = $(ECO2_WORK)/results/asap7/sabang_rsd/base
ECO2_LOGS       = $(ECO2_WORK)/logs/asap7/sabang_rsd/base
ECO2_FINAL      = $(ECO2_RESULTS)/6_final.odb
ECO2_VIEWS      = $(ECO2)/views
ECO2_CONFIG     = signoff/sabang_rsd_eco2.toml
ECO2_PATCHES    = eco/eco2_rtl.patch eco/eco2_doc.patch eco/eco2_model.patch eco/eco2_bench.patch
ECO2_COPIED     = rtl tb tests model doc flow constraints checks design.json Makefile
ECO2_SCRIPTS    = eco/stage.sh eco/eco2_change.tcl eco/spare_select.tcl eco/def_nets.py eco/route_touched.tcl \
                  eco/def_to_db.tcl eco/route_check.tcl eco/repair.tcl eco/extract.tcl flow/scripts/layer_rc.tcl
ECO2_STAGE      = ECO_CHANGE=eco/eco2_change.tcl ECO_METAL_ONLY=1 ECO_TOP_LAYER=M5
ECO2_HANDOFF    = handoff/eco2
ECO2_OWN        = xprop scan_shift slvt_share stage_balance clone_loads floorplan spare_cells
ECO2_USED       = $(ECO2_RESULTS)/6_0_spares_used.txt
ECO2_BENCH_JOBS = 2

# The ECO stage runs on 8 threads, pinned so that its route repeats exactly;
# its held-net count in the nets_rerouted goal comes from such a run.
ORFS_ECO2 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(abspath $(CONFIG)) \
            WORK_HOME=$(abspath $(ECO2_WORK)) NUM_CORES=8

.PHONY: eco2-source eco2-synth eco2 eco2-views eco2-views-check eco2-release-views picture-eco2 \
        eco2-signoff-run eco2-signoff-release eco2-own-checks eco2-bench

# Patched copy, made again when a patch or a copied file changes
eco2-source:
	@mkdir -p $(ECO2)
	@hash=$$({ for file in $(ECO2_PATCHES) eco/design.py \
	             $$(find $(ECO2_COPIED) -type f -not -path '*/__pycache__/*' | sort); do \
	           echo "$$file"; cat "$$file"; done; } | sha256sum | cut -c1-16); \
	if [ "$$hash" = "$$(cat $(ECO2)/source.stamp 2>/dev/null)" ] && [ -f $(ECO2)/design.json ]; then \
	  echo "eco2-source: inputs unchanged ($$hash)"; \
	else \
	  rm -rf $(ECO2_SOURCE) $(ECO2)/source.stamp $(ECO2)/design.json $(ECO2)/design.json.new && mkdir -p $(ECO2_SOURCE) && \
	  cp -r $(ECO2_COPIED) $(ECO2_SOURCE)/ && \
	  for patch in $(ECO2_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO2_SOURCE) < $$patch || exit 1; done && \
	  python3 eco/design.py $(ECO2_SOURCE) > $(ECO2)/design.json.new && \
	  mv $(ECO2)/design.json.new $(ECO2)/design.json && \
	  echo "$$hash" > $(ECO2)/source.stamp; \
	fi

# Equivalence reference: the copy's own synthesis stage, in a folder of its own
eco2-synth: eco2-source
	$(MAKE) --no-print-directory -C $(ECO2_SOURCE) WORK=$(abspath $(ECO2)/synth) synth

# ECO stage on the release 1.3 final database (eco/stage.sh), then the final
# report and GDS. The change is wired from spare cells by eco2_change.tcl, and
# ECO_METAL_ONLY keeps every later step of the stage to the metal layers.
eco2: gds
	@mkdir -p $(ECO2_RESULTS)
	@hash=$$({ cat $(STAMPS)/gds; awk -v want='ECO' '$(SECTION_AWK)' flow/config.mk; echo '$(ECO2_STAGE)'; \
	           for file in $(ECO2_SCRIPTS); do echo "$$file"; cat "$$file"; done; } | sha256sum | cut -c1-16); \
	if [ "$$hash" = "$$(cat $(ECO2)/stage.stamp 2>/dev/null)" ] && [ -f $(ECO2_RESULTS)/6_final.gds ]; then \
	  echo "eco2: inputs unchanged ($$hash)"; \
	else \
	  rm -f $(ECO2)/stage.stamp $(ECO2_RESULTS)/6_* && \
	  cp $(RESULTS)/6_final.odb $(ECO2_RESULTS)/6_0_start.odb && \
	  cp $(RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_0_start.sdc && \
	  cp $(RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_1_fill.sdc && \
	  cp $(RESULTS)/6_final.sdc $(ECO2_RESULTS)/5_route.sdc && \
	  tech_lef=$$($(ORFS_ECO2) print-TECH_LEF | sed -n 's/^TECH_LEF: //p') && test -f "$$tech_lef" && \
	  start=$$(date +%s) && \
	  $(ECO2_STAGE) ECO_ORFS="$(ORFS_ECO2)" ECO_RESULTS=$(abspath $(ECO2_RESULTS)) \
	  ECO_LOGS=$(abspath $(ECO2_LOGS)) TECH_LEF=$$tech_lef \
	    bash eco/stage.sh && \
	  echo "eco2: $$(( $$(date +%s) - start )) s" >> $(ECO2_WORK)/stage_times.txt && \
	  start=$$(date +%s) && $(ORFS_ECO2) do-6_final.sdc do-6_report do-gds && \
	  echo "eco2 final and gds: $$(( $$(date +%s) - start )) s" >> $(ECO2_WORK)/stage_times.txt && \
	  echo "$$hash" > $(ECO2)/stage.stamp; \
	fi

eco2-views: eco2
	$(call write_views,$(ORFS_ECO2),$(ECO2_RESULTS),$(ECO2_VIEWS))

# The pins must not move in a metal-only change, so the abstract is also
# held to release 1.3's pin for pin.
eco2-views-check: eco2-views
	python3 checks/views_check.py --views $(ECO2_VIEWS) --database $(ECO2_FINAL) \
	  --spef $(ECO2_RESULTS)/6_final.spef --logs $(ECO2_LOGS) --work $(ECO2)/checks/views
	python3 checks/lef_compare.py $(HANDOFF)/sabang_rsd.lef $(ECO2_VIEWS)/sabang_rsd.lef

eco2-release-views: eco2-views
	@mkdir -p $(ECO2_HANDOFF)
	cp $(addprefix $(ECO2_VIEWS)/sabang_rsd,.lef _slow.lib _fast.lib $(VIEW_MODES:%=_%.sdc)) $(ECO2_HANDOFF)/

# The change's region, with the used spares and the rerouted nets
# highlighted, in the box around the rerouted wires widened by 3 um
picture-eco2: eco2
	tr -d '\\' < $(ECO2_RESULTS)/6_0_rerouted.txt | sort -u | grep . > $(ECO2)/picture_nets.txt
	area=$$(python3 eco/def_nets.py box $(ECO2_RESULTS)/6_0_routed.def $(ECO2)/picture_nets.txt 3 | \
	        awk '{ printf "%.3f %.3f %.3f %.3f", $$1 / 1000, $$2 / 1000, $$3 / 1000, $$4 / 1000 }') && \
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(abspath $(ECO2_FINAL)) PICTURE_AREA="$$area" \
	  PICTURE_INSTS=$(abspath $(ECO2_USED)) PICTURE_NETS=$(abspath $(ECO2)/picture_nets.txt) \
	  PICTURE_PNG=$(abspath $(ECO2)/eco2_region.png) openroad -no_init -no_splash -exit flow/scripts/layout_picture.tcl
	convert $(ECO2)/eco2_region.png -resize 50% -colors 32 runs/eco2_region.png

eco2-signoff-run:
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) --record --out build/signoff/sabang_rsd_eco2

eco2-signoff-release:
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) --release --out build/signoff/release_eco2

# The block's own checks on the ECO database, with the spares that the change
# took, and the reset simulation of the patched copy
eco2-own-checks: eco2-source
	SCAN_SHIFT_WORK=$(abspath $(ECO2)/scan_shift) $(MAKE) --no-print-directory own-checks \
	  OWN=build/own_checks_eco2 FINAL=$(ECO2_FINAL) FINAL_SPEF=$(ECO2_RESULTS)/6_final.spef \
	  SPARE_USED=$(ECO2_USED) XPROP=$(ECO2_SOURCE)/checks/xprop.sh OWN_CHECKS="$(ECO2_OWN)"

# Lock, design and bench of the patched copy, for CI
eco2-bench: eco2-source
	signoff run $(ECO2_CONFIG) -j $(ECO2_BENCH_JOBS) --only lock,design,bench --out build/signoff_eco2_bench
