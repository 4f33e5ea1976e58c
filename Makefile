# ============================================================================
# Makefile : Coburg-ME flow, checks and sign-off runs
# ============================================================================

THREADS  ?= 4
YOSYS    ?= yosys
OPENROAD ?= openroad
SIGNOFF  ?= signoff
PYTHON   ?= python3
KLAYOUT  ?= klayout

BLOCKS := me_tile coburg_me
LIB    := flow/lib

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

COMMON_RTL := rtl/common/me_pkg.sv $(filter-out rtl/common/me_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
TILE_RTL   := $(sort $(wildcard rtl/tile/*.sv))
TOP_RTL    := $(sort $(wildcard rtl/top/*.sv))

me_tile_RTL   := $(COMMON_RTL) $(TILE_RTL)
coburg_me_RTL := $(COMMON_RTL) $(TILE_RTL) $(TOP_RTL)

me_tile_SDC   := flow/constraints/me_tile.func.sdc flow/constraints/derates.sdc flow/constraints/func_case.sdc
coburg_me_SDC := flow/constraints/coburg_me.func.sdc flow/constraints/derates.sdc flow/constraints/func_case.sdc

# The top reads the tile through its abstract and streams its GDS
me_tile_VIEWS   :=
coburg_me_VIEWS := build/me_tile/abstract.md5
me_tile_GDS     :=
coburg_me_GDS   := build/me_tile/final.gds

# ----------------------------------------------------------------------------
# Closed databases kept in the tree
# ----------------------------------------------------------------------------

# A word LEVEL:STAGE in CLOSED (make CLOSED="me_tile:final
# coburg_me:global_route" ...) takes that stage's database and files from
# closed/LEVEL/STAGE instead of running the stage, so that the stages before
# it do not run either. The stages are a level's global route and final
# stage and the top's mend ECO. The folder holds the stage's database and the
# files that later steps read from it, compressed, and the sums of every
# file that the restore gives; the DEF of a final or mended database is
# written again from it (flow/lib/closed.tcl) and checked against its sum
# too. The tile's final
# folder also holds its abstract views, from which the top is built. `make
# closed-keep KEEP=LEVEL:STAGE` writes the folder from a build. Without
# CLOSED every level is built from its sources.
CLOSED        ?=
CLOSED_STAGES := global_route final mend
CLOSED_FILES_global_route := global_route.odb global_route.rpt chains.txt
CLOSED_FILES_final        := final.odb final.v final_pg.v final.sdc final.spef final.rpt chains.txt
CLOSED_FILES_mend         := mend.odb mend.v mend.sdc mend.spef mend.rpt mend_timing.rpt mend_markers.rpt \
  mend/removed_cells.txt mend/moved_cells.txt mend/route_drc.rpt mend/antennas.rpt
CLOSED_SUMS_global_route   = $(CLOSED_FILES_global_route)
CLOSED_SUMS_final          = $(CLOSED_FILES_final) final.def
CLOSED_SUMS_mend           = $(CLOSED_FILES_mend) mend.def

# The tile's abstract views, written from its final database, are kept
# with it, since the top is built on them
CLOSED_VIEWS_me_tile := me_tile.lef me_tile_handoff.lef me_tile_SS.lib me_tile_TT.lib me_tile_FF.lib

# The top's later stages read the tile's views, which its own earlier
# stages would have asked for
me_tile_CLOSED_NEEDS   :=
coburg_me_CLOSED_NEEDS := build/me_tile/views.md5

# Stage $(2) of level $(1) read back from closed/$(1)/$(2), every file
# checked against the sum taken from the build that was kept
define closed_restore
build/$(1)/$(2).odb: $(addprefix closed/$(1)/$(2)/,$(addsuffix .xz,$(CLOSED_FILES_$(2))) MD5SUMS) $(LIB)/closed.tcl \
  $($(1)_CLOSED_NEEDS)
	@echo "== $(1) $(2) from closed/$(1)/$(2)"
	@mkdir -p build/$(1)
	@rm -f $$@
	@for file in $(CLOSED_FILES_$(2)); do \
	  mkdir -p $$$$(dirname build/$(1)/$$$$file) \
	  && xz -dc closed/$(1)/$(2)/$$$$file.xz > build/$(1)/$$$$file.new && mv build/$(1)/$$$$file.new build/$(1)/$$$$file \
	    || { rm -f build/$(1)/$$$$file.new $$@; exit 1; }; \
	done
	@if [ $(2) != global_route ]; then \
	  BLOCK=$(1) STAGE=$(2) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) $(LIB)/closed.tcl \
	    > build/$(1)/closed_$(2).log 2>&1 || { tail -20 build/$(1)/closed_$(2).log; rm -f $$@; exit 1; }; \
	fi
	@(cd build/$(1) && md5sum --check --strict --quiet $(CURDIR)/closed/$(1)/$(2)/MD5SUMS) || { rm -f $$@; exit 1; }
	@echo "$(1): $(CLOSED_SUMS_$(2)) restored, each equal to the kept build's"

$(if $(filter $(2),global_route final),build/$(1)/chains.txt: build/$(1)/$(2).odb ;)
endef

# ----------------------------------------------------------------------------
# Stage signatures
# ----------------------------------------------------------------------------

# A stage depends on the checksum of its inputs, which is rewritten only
# when their content changes, so that a touched but unchanged file or a
# rebuilt but equal database does not redo the stages after it
define signature
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Stage $(2) of block $(1) in OpenROAD, with its runtime and thread count
# appended to a log
define openroad_stage
	@echo "== $(1) $(2)"
	@start=$$(date +%s); \
	BLOCK=$(1) THREADS=$(THREADS) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	  $(LIB)/$(2).tcl > build/$(1)/$(2).log 2>&1 || { tail -20 build/$(1)/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s $(THREADS) threads" >> build/$(1)/runtimes.txt
endef

FORCE:

define block_rules

build/$(1)/synth.md5: $$($(1)_RTL) $(LIB)/synth.tcl $(LIB)/abc_delay.script $(LIB)/platform.tcl flow/$(1)/setup.tcl FORCE
	$$(signature)

build/$(1)/synth.v: build/$(1)/synth.md5
	@echo "== $(1) synth"
	@start=$$$$(date +%s); \
	BLOCK=$(1) RTL_FILES="$$($(1)_RTL)" $(YOSYS) -q -c $(LIB)/synth.tcl -l build/$(1)/synth.log > /dev/null \
	  || { tail -20 build/$(1)/synth.log; exit 1; }; \
	echo "synth $$$$(( $$$$(date +%s) - start )) s 1 thread" >> build/$(1)/runtimes.txt

build/$(1)/scan.md5: build/$(1)/synth.v $$($(1)_VIEWS) $(LIB)/scan.tcl $(LIB)/platform.tcl flow/$(1)/setup.tcl FORCE
	$$(signature)

build/$(1)/scan.odb: build/$(1)/scan.md5
	$$(call openroad_stage,$(1),scan)

build/$(1)/floorplan.md5: build/$(1)/scan.odb $(LIB)/floorplan.tcl flow/$(1)/floorplan.tcl flow/$(1)/setup.tcl $(LIB)/platform.tcl $$($(1)_SDC) FORCE
	$$(signature)

build/$(1)/floorplan.odb: build/$(1)/floorplan.md5
	$$(call openroad_stage,$(1),floorplan)

build/$(1)/pdn.md5: build/$(1)/floorplan.odb $(LIB)/pdn.tcl flow/$(1)/pdn.tcl flow/$(1)/setup.tcl $(LIB)/platform.tcl FORCE
	$$(signature)

build/$(1)/pdn.odb: build/$(1)/pdn.md5
	$$(call openroad_stage,$(1),pdn)

build/$(1)/global_place.md5: build/$(1)/pdn.odb $(LIB)/global_place.tcl flow/$(1)/setup.tcl $(LIB)/platform.tcl $$($(1)_SDC) FORCE
	$$(signature)

build/$(1)/global_place.odb: build/$(1)/global_place.md5
	$$(call openroad_stage,$(1),global_place)

build/$(1)/place.md5: build/$(1)/global_place.odb $(LIB)/place.tcl flow/$(1)/setup.tcl $(LIB)/platform.tcl $$($(1)_SDC) FORCE
	$$(signature)

build/$(1)/place.odb: build/$(1)/place.md5
	$$(call openroad_stage,$(1),place)

# ----------------------------------------------------------------------------
# Back end
# ----------------------------------------------------------------------------

build/$(1)/stitch.md5: build/$(1)/place.odb $(LIB)/stitch.tcl flow/$(1)/stitch.tcl flow/$(1)/setup.tcl $(LIB)/platform.tcl $$($(1)_SDC) FORCE
	$$(signature)

build/$(1)/stitch.odb: build/$(1)/stitch.md5
	$$(call openroad_stage,$(1),stitch)

build/$(1)/cts.md5: build/$(1)/stitch.odb $(LIB)/cts.tcl $(LIB)/corners.tcl flow/$(1)/clock.tcl flow/$(1)/setup.tcl $(LIB)/platform.tcl $$($(1)_SDC) FORCE
	$$(signature)

build/$(1)/cts.odb: build/$(1)/cts.md5
	$$(call openroad_stage,$(1),cts)

ifeq ($(filter $(1):global_route,$(CLOSED)),)
build/$(1)/global_route.md5: build/$(1)/cts.odb $(LIB)/global_route.tcl $(LIB)/corners.tcl flow/$(1)/route.tcl flow/$(1)/setup.tcl $(LIB)/platform.tcl $$($(1)_SDC) FORCE
	$$(signature)

build/$(1)/global_route.odb: build/$(1)/global_route.md5
	$$(call openroad_stage,$(1),global_route)
else
$$(eval $$(call closed_restore,$(1),global_route))
endif

build/$(1)/route.md5: build/$(1)/global_route.odb $(LIB)/route.tcl $(LIB)/corners.tcl flow/$(1)/route.tcl flow/$(1)/setup.tcl $(LIB)/platform.tcl $$($(1)_SDC) FORCE
	$$(signature)

build/$(1)/route.odb: build/$(1)/route.md5
	$$(call openroad_stage,$(1),route)

build/$(1)/eco.md5: build/$(1)/route.odb $(LIB)/eco.tcl $(LIB)/corners.tcl flow/$(1)/route.tcl flow/$(1)/setup.tcl $(LIB)/platform.tcl $$($(1)_SDC) FORCE
	$$(signature)

build/$(1)/eco.odb: build/$(1)/eco.md5
	$$(call openroad_stage,$(1),eco)

build/$(1)/tune.md5: build/$(1)/eco.odb $(LIB)/tune.tcl $(LIB)/corners.tcl flow/$(1)/setup.tcl $(LIB)/platform.tcl $$($(1)_SDC) FORCE
	$$(signature)

build/$(1)/tune.odb: build/$(1)/tune.md5
	$$(call openroad_stage,$(1),tune)

ifeq ($(filter $(1):final,$(CLOSED)),)
build/$(1)/final.md5: build/$(1)/tune.odb $(LIB)/finish.tcl $(LIB)/corners.tcl flow/$(1)/setup.tcl $(LIB)/platform.tcl $$($(1)_SDC) FORCE
	$$(signature)

build/$(1)/final.odb: build/$(1)/final.md5
	$$(call openroad_stage,$(1),finish)
else
$$(eval $$(call closed_restore,$(1),final))
endif

ifeq ($(filter $(addprefix $(1):,$(CLOSED_STAGES)),$(CLOSED)),)
build/$(1)/chains.txt: build/$(1)/stitch.odb ;
endif

# Written by the stages that make final.odb and stitch.odb, or by the
# restore
build/$(1)/final.v build/$(1)/final.spef: build/$(1)/final.odb ;

build/$(1)/gds.md5: build/$(1)/final.odb $(LIB)/stream.py $$($(1)_GDS) FORCE
	$$(signature)

build/$(1)/final.gds: build/$(1)/gds.md5
	@echo "== $(1) gds"
	@start=$$$$(date +%s); \
	BLOCK=$(1) $(KLAYOUT) -zz -r $(LIB)/stream.py > build/$(1)/stream.log 2>&1 \
	  || { tail -20 build/$(1)/stream.log; exit 1; }; \
	echo "gds $$$$(( $$$$(date +%s) - start )) s 1 thread" >> build/$(1)/runtimes.txt

.PHONY: $(1)-synth $(1)-scan $(1)-floorplan $(1)-pdn $(1)-global-place $(1)-place
.PHONY: $(1)-stitch $(1)-cts $(1)-global-route $(1)-route $(1)-eco $(1)-tune $(1)-final $(1)-gds
$(1)-synth:        build/$(1)/synth.v
$(1)-scan:         build/$(1)/scan.odb
$(1)-floorplan:    build/$(1)/floorplan.odb
$(1)-pdn:          build/$(1)/pdn.odb
$(1)-global-place: build/$(1)/global_place.odb
$(1)-place:        build/$(1)/place.odb
$(1)-stitch:       build/$(1)/stitch.odb
$(1)-cts:          build/$(1)/cts.odb
$(1)-global-route: build/$(1)/global_route.odb
$(1)-route:        build/$(1)/route.odb
$(1)-eco:          build/$(1)/eco.odb
$(1)-tune:         build/$(1)/tune.odb
$(1)-final:        build/$(1)/final.odb
$(1)-gds:          build/$(1)/final.gds

endef

$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block))))

# ----------------------------------------------------------------------------
# Tile abstract for the top
# ----------------------------------------------------------------------------

# Written from the routed tile, one corner a session, since with several
# corners loaded the fast view would carry the slow clock-to-output
ABSTRACT_STAGE ?= final

# The stage's parasitics are written with its database, whose checksum stands
# for both. They are not listed: a file name matched when make starts would
# be missing in a run from an empty build folder and present when a stopped
# run is resumed, and the changed list would redo the whole top
build/me_tile/abstract.md5: build/me_tile/$(ABSTRACT_STAGE).odb $(LIB)/abstract.tcl $(me_tile_SDC) FORCE
	$(signature)

ifeq ($(filter me_tile:final,$(CLOSED)),)
build/me_tile/views.md5: build/me_tile/abstract.md5
	@for corner in SS TT FF; do \
	  echo "== me_tile abstract $$corner"; \
	  BLOCK=me_tile CORNER=$$corner ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(OPENROAD) -no_init -no_splash -exit \
	    -threads $(THREADS) $(LIB)/abstract.tcl > build/me_tile/abstract_$$corner.log 2>&1 \
	    || { tail -20 build/me_tile/abstract_$$corner.log; exit 1; }; \
	done
	@md5sum build/me_tile/me_tile.lef build/me_tile/me_tile_handoff.lef build/me_tile/me_tile_SS.lib \
	  build/me_tile/me_tile_TT.lib build/me_tile/me_tile_FF.lib > $@
else
# With the tile's database kept, the top reads the views kept with it, the
# files from which the kept top was built
build/me_tile/views.md5: build/me_tile/final.odb $(addprefix closed/me_tile/final/,$(addsuffix .xz,$(CLOSED_VIEWS_me_tile)) VIEWS.md5)
	@for file in $(CLOSED_VIEWS_me_tile); do \
	  xz -dc closed/me_tile/final/$$file.xz > build/me_tile/$$file || exit 1; \
	done
	@cd build/me_tile && md5sum --check --strict --quiet $(CURDIR)/closed/me_tile/final/VIEWS.md5
	@md5sum build/me_tile/me_tile.lef build/me_tile/me_tile_handoff.lef build/me_tile/me_tile_SS.lib \
	  build/me_tile/me_tile_TT.lib build/me_tile/me_tile_FF.lib > $@
endif

build/coburg_me/scan.md5: build/me_tile/views.md5

.PHONY: me_tile-abstract
me_tile-abstract: build/me_tile/views.md5

# Keeps stage STAGE of level LEVEL in closed/LEVEL/STAGE (make closed-keep
# KEEP=LEVEL:STAGE), from the build as it stands: the stage's files
# compressed, their sums, for a final stage the sum of its DEF, and for the
# tile's final stage its abstract views with their sums
KEEP       ?=
KEEP_LEVEL  = $(word 1,$(subst :, ,$(KEEP)))
KEEP_STAGE  = $(word 2,$(subst :, ,$(KEEP)))
KEEP_DIR    = closed/$(KEEP_LEVEL)/$(KEEP_STAGE)
KEEP_VIEWS  = $(if $(filter me_tile:final,$(KEEP)),$(CLOSED_VIEWS_me_tile))

.PHONY: closed-keep
closed-keep:
	@if [ -z "$(filter $(KEEP_LEVEL),$(BLOCKS))" ] || [ -z "$(filter $(KEEP_STAGE),$(CLOSED_STAGES))" ] \
	    || [ $(words $(KEEP)) -ne 1 ] || [ $(KEEP) = me_tile:mend ]; then \
	  echo "closed-keep: KEEP must be LEVEL:STAGE, a level of $(BLOCKS) and a stage of $(CLOSED_STAGES)"; \
	  echo "(mend for the top only)"; exit 1; \
	fi
	@echo "== $(KEEP_LEVEL) $(KEEP_STAGE) kept in $(KEEP_DIR)"
	@rm -rf $(KEEP_DIR)
	@mkdir -p $(KEEP_DIR)
	@for file in $(CLOSED_FILES_$(KEEP_STAGE)) $(KEEP_VIEWS); do \
	  mkdir -p $$(dirname $(KEEP_DIR)/$$file) \
	  && xz -6 -T4 -c build/$(KEEP_LEVEL)/$$file > $(KEEP_DIR)/$$file.xz || exit 1; \
	done
	@cd build/$(KEEP_LEVEL) && md5sum $(CLOSED_SUMS_$(KEEP_STAGE)) > $(CURDIR)/$(KEEP_DIR)/MD5SUMS
	@if [ -n "$(KEEP_VIEWS)" ]; then \
	  cd build/$(KEEP_LEVEL) && md5sum $(KEEP_VIEWS) > $(CURDIR)/$(KEEP_DIR)/VIEWS.md5; \
	fi
	@du -sh $(KEEP_DIR)

# The restore on three damaged copies of the tile's kept final database,
# each of which must fail (flow/closed_damaged.sh)
.PHONY: closed-damaged
closed-damaged:
	@bash flow/closed_damaged.sh

# Hand-off views of the block, from its final database and SPEF, each
# corner in a session of its own
build/coburg_me/views.md5: build/coburg_me/final.odb build/coburg_me/final.spef $(LIB)/abstract.tcl $(coburg_me_SDC)
	@rm -f build/coburg_me/abstract.failed; \
	for corner in SS TT FF; do \
	  echo "== coburg_me abstract $$corner"; \
	  ( BLOCK=coburg_me CORNER=$$corner ABSTRACT_STAGE=final $(OPENROAD) -no_init -no_splash -exit \
	    -threads $(THREADS) $(LIB)/abstract.tcl > build/coburg_me/abstract_$$corner.log 2>&1 \
	    || echo $$corner >> build/coburg_me/abstract.failed ) & \
	done; \
	wait; \
	if [ -f build/coburg_me/abstract.failed ]; then \
	  for corner in $$(cat build/coburg_me/abstract.failed); do tail -20 build/coburg_me/abstract_$$corner.log; done; \
	  exit 1; \
	fi
	@md5sum build/coburg_me/coburg_me.lef build/coburg_me/coburg_me_SS.lib build/coburg_me/coburg_me_TT.lib \
	  build/coburg_me/coburg_me_FF.lib > $@

.PHONY: coburg_me-abstract
coburg_me-abstract: build/coburg_me/views.md5

# ----------------------------------------------------------------------------
# Stage groups
# ----------------------------------------------------------------------------

.PHONY: synth floorplan place
synth:     $(foreach block,$(BLOCKS),$(block)-synth)
floorplan: $(foreach block,$(BLOCKS),$(block)-floorplan)
place:     $(foreach block,$(BLOCKS),$(block)-place)

# ----------------------------------------------------------------------------
# Checks on the flow's databases
# ----------------------------------------------------------------------------

CHECK_STAGE ?= place

.PHONY: check-floorplan check-floorplan-damaged
check-floorplan: $(foreach block,$(BLOCKS),build/$(block)/$(CHECK_STAGE).odb)
	@for block in $(BLOCKS); do \
	  BLOCK=$$block ODB=build/$$block/$(CHECK_STAGE).odb $(OPENROAD) -no_init -no_splash -exit \
	    -threads $(THREADS) flow/check_floorplan.tcl || exit 1; \
	done

DAMAGED_BLOCK ?= me_tile
DAMAGED_FAULT ?= $(if $(filter coburg_me,$(DAMAGED_BLOCK)),sram_orientation,pin_side)

# The check must fail on a copy with one macro flipped (the top) or one pin
# moved off the spine edge (the tile)
check-floorplan-damaged: build/$(DAMAGED_BLOCK)/$(CHECK_STAGE).odb
	@BLOCK=$(DAMAGED_BLOCK) ODB=build/$(DAMAGED_BLOCK)/$(CHECK_STAGE).odb \
	  OUT=build/$(DAMAGED_BLOCK)/damaged.odb $(OPENROAD) -no_init -no_splash -exit flow/lib/damage.tcl > /dev/null
	@if BLOCK=$(DAMAGED_BLOCK) ODB=build/$(DAMAGED_BLOCK)/damaged.odb $(OPENROAD) -no_init -no_splash -exit \
	    flow/check_floorplan.tcl > build/$(DAMAGED_BLOCK)/damaged.log 2>&1; then \
	  echo "check_floorplan passed a damaged database"; exit 1; \
	elif grep -q "^FAIL $(DAMAGED_FAULT)" build/$(DAMAGED_BLOCK)/damaged.log; then \
	  echo "check_floorplan failed the damaged database as expected:"; grep "^FAIL" build/$(DAMAGED_BLOCK)/damaged.log; \
	else \
	  echo "check_floorplan failed the damaged database for another reason"; cat build/$(DAMAGED_BLOCK)/damaged.log; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci ci-top ci-constraints
ci-constraints: build/me_tile/global_place.odb
	@BLOCK=me_tile STAGE=global_place $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	  $(LIB)/ci_check.tcl > build/me_tile/ci_check.log 2>&1 || { grep "^FAIL\|rror" build/me_tile/ci_check.log; exit 1; }
	@grep "^PASS\|^FAIL" build/me_tile/ci_check.log

ci:
	$(MAKE) ci-constraints
	$(MAKE) check-floorplan-me_tile CHECK_STAGE=global_place
	$(MAKE) check-floorplan-damaged DAMAGED_BLOCK=me_tile CHECK_STAGE=global_place
	$(MAKE) check-vt-me_tile STAGE=global_place
	$(MAKE) damaged-vt DAMAGED_BLOCK=me_tile STAGE=global_place

# The top is taken to detailed placement, since its global placement leaves
# cells in the keep-out, which has rows cut back but no placement blockage,
# and only legalisation moves them out. It reads the tile's placed views.
ci-top:
	$(MAKE) coburg_me-place ABSTRACT_STAGE=place
	$(MAKE) check-floorplan-coburg_me CHECK_STAGE=place ABSTRACT_STAGE=place
	$(MAKE) check-floorplan-damaged DAMAGED_BLOCK=coburg_me CHECK_STAGE=place ABSTRACT_STAGE=place
	$(MAKE) damaged-keepout STAGE=place

check-floorplan-%: build/%/$(CHECK_STAGE).odb
	@BLOCK=$* ODB=build/$*/$(CHECK_STAGE).odb $(OPENROAD) -no_init -no_splash -exit \
	  -threads $(THREADS) flow/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The top's early run reads its netlist, so that in CI it does not wait for
# the top's placement
.PHONY: early bench model-test test
early: early-me_tile early-coburg_me

early-me_tile: build/me_tile/global_place.odb
	$(SIGNOFF) run signoff/me_tile.toml --early build/me_tile/global_place.odb \
	  --out build/signoff/me_tile.early -j $(THREADS)

early-coburg_me: build/coburg_me/synth.v
	$(SIGNOFF) run signoff/coburg_me.toml --early build/coburg_me/synth.v \
	  --out build/signoff/coburg_me.early -j $(THREADS)

bench:
	$(SIGNOFF) run signoff/coburg_me.toml --only lock,design,bench \
	  --out build/signoff/coburg_me.bench -j $(THREADS)

model-test:
	$(PYTHON) -m pytest -q model

# The test command of CI and of every landing
test:
	THREADS=$(THREADS) bash .ci/test.sh

# The project's own checks beside the sign-off command, and the bench's
# vectors and four-state simulation
include checks.mk
include verif.mk

# ----------------------------------------------------------------------------
# Hand-off views from the Vt recovery database
# ----------------------------------------------------------------------------

# LEF and Liberty at SS, TT and FF (one corner a session), GDS, netlist,
# SPEF and the resolved SDC of each mode. The kit has one set of RC rules,
# so the one SPEF serves every corner.
HANDOFF := build/handoff

.PHONY: handoff-me_tile handoff-coburg_me
handoff-me_tile handoff-coburg_me: handoff-%: build/%/vt_eco.odb build/%/vt_eco.gds $(LIB)/abstract.tcl $(LIB)/handoff_sdc.tcl
	@rm -rf $(HANDOFF)/$* && mkdir -p $(HANDOFF)/$*
	@for corner in SS TT FF; do \
	  echo "== $* hand-off view $$corner"; \
	  BLOCK=$* CORNER=$$corner ABSTRACT_STAGE=vt_eco VIEW_DIR=$(HANDOFF)/$* $(OPENROAD) -no_init -no_splash -exit \
	    -threads $(THREADS) $(LIB)/abstract.tcl > $(HANDOFF)/$*/view_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF)/$*/view_$$corner.log; exit 1; }; \
	done
	@for mode in func shift; do \
	  echo "== $* hand-off SDC $$mode"; \
	  BLOCK=$* MODE=$$mode ABSTRACT_STAGE=vt_eco VIEW_DIR=$(HANDOFF)/$* $(OPENROAD) -no_init -no_splash -exit \
	    -threads $(THREADS) $(LIB)/handoff_sdc.tcl > $(HANDOFF)/$*/sdc_$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF)/$*/sdc_$$mode.log; exit 1; }; \
	done
	@cp build/$*/vt_eco.gds $(HANDOFF)/$*/$*.gds
	@cp build/$*/vt_eco.v $(HANDOFF)/$*/$*.v
	@cp build/$*/vt_eco.spef $(HANDOFF)/$*/$*.spef
	@cd $(HANDOFF)/$* && md5sum *.lef *.lib *.sdc *.gds *.v *.spef > MD5SUMS && ls -l *.lef *.lib *.sdc *.gds *.v *.spef

# ----------------------------------------------------------------------------
# Layout pictures for the run records
# ----------------------------------------------------------------------------

PICTURE_STAGE ?= place

picture-%: build/%/$(PICTURE_STAGE).odb
	@mkdir -p runs/images
	@ODB=build/$*/$(PICTURE_STAGE).odb OUT=build/$*/$(PICTURE_STAGE).boxes \
	  $(OPENROAD) -no_init -no_splash -exit $(LIB)/boxes.tcl > build/$*/picture.log 2>&1
	@$(PYTHON_EXE) $(LIB)/picture.py build/$*/$(PICTURE_STAGE).boxes runs/images/$*_$(PICTURE_STAGE).png

# Overflow map of the global route; RUN names the picture
congestion-picture-coburg_me: build/coburg_me/global_route.odb
	@mkdir -p runs/images
	@python3 $(LIB)/congestion_picture.py build/coburg_me/congestion.rpt \
	  runs/images/coburg_me_congestion_$(RUN).png 414.72 311.04

# ----------------------------------------------------------------------------
# Reference port mend
# ----------------------------------------------------------------------------

# The top's RTL, bench and flow stay frozen, so that make rebuilds its
# closed database, and the mend of the window control with its bench runs
# is a patch that make applies to a copy. The copy is synthesised in a
# scratch root, where the frozen stages see none of it, and eco/mend.tcl
# copies the changed cones into the closed database.
MEND         := build/coburg_me/mend
MEND_PATCHED := rtl/top/window_ctrl.sv tb/interface_monitor.sv tb/coburg_me_tb.sv tb/coburg_me_tb.f
MEND_SOURCES := $(addprefix $(MEND)/src/,$(MEND_PATCHED))
MEND_RTL     := $(filter-out rtl/top/window_ctrl.sv,$(coburg_me_RTL)) $(MEND)/src/rtl/top/window_ctrl.sv

# patch refuses a path through the build folder's link, so it runs in the
# folder itself
$(MEND_SOURCES) &: $(MEND_PATCHED) eco/reference_port_mend.patch
	@rm -rf $(MEND)/src
	@mkdir -p $(MEND)/src
	@tar -cf - $(MEND_PATCHED) | tar -xf - -C $(MEND)/src
	@cd $$(realpath $(MEND)/src) && patch -s -p1 < $(CURDIR)/eco/reference_port_mend.patch

$(MEND)/synth.md5: $(MEND_RTL) $(LIB)/synth.tcl $(LIB)/abc_delay.script $(LIB)/platform.tcl flow/coburg_me/setup.tcl FORCE
	$(signature)

$(MEND)/synth.v: $(MEND)/synth.md5
	@echo "== coburg_me mend synth"
	@rm -rf $(MEND)/root
	@mkdir -p $(MEND)/root/build/coburg_me
	@ln -s $(CURDIR)/flow $(MEND)/root/flow
	@start=$$(date +%s); \
	( cd $(MEND)/root && BLOCK=coburg_me RTL_FILES="$(addprefix $(CURDIR)/,$(MEND_RTL))" \
	    $(YOSYS) -q -c flow/lib/synth.tcl -l build/coburg_me/synth.log > /dev/null ) \
	  || { tail -20 $(MEND)/root/build/coburg_me/synth.log; exit 1; }; \
	echo "mend synth $$(( $$(date +%s) - start )) s 1 thread" >> build/coburg_me/runtimes.txt
	@mv $(MEND)/root/build/coburg_me/synth.v $(MEND)/root/build/coburg_me/synth.log $(MEND)/
	@rm -rf $(MEND)/root

build/coburg_me/mend.md5: build/coburg_me/final.odb build/coburg_me/synth.v $(MEND)/synth.v eco/mend.tcl \
  eco/functional_patch.py $(LIB)/corners.tcl flow/coburg_me/setup.tcl flow/coburg_me/route.tcl $(LIB)/platform.tcl \
  $(coburg_me_SDC) FORCE
	$(signature)

ifeq ($(filter coburg_me:mend,$(CLOSED)),)
build/coburg_me/mend.odb: build/coburg_me/mend.md5
	@echo "== coburg_me mend"
	@start=$$(date +%s); \
	BLOCK=coburg_me THREADS=$(THREADS) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	  eco/mend.tcl > build/coburg_me/mend.log 2>&1 || { tail -20 build/coburg_me/mend.log; exit 1; }; \
	echo "mend $$(( $$(date +%s) - start )) s $(THREADS) threads" >> build/coburg_me/runtimes.txt
else
$(eval $(call closed_restore,coburg_me,mend))
endif

build/coburg_me/mend.def build/coburg_me/mend.v build/coburg_me/mend.spef: build/coburg_me/mend.odb ;

# stream.py reads final.def by name, so the mended DEF is streamed in a
# scratch folder where it stands under that name, beside the closed tile
build/coburg_me/mend.gds: build/coburg_me/mend.odb $(LIB)/stream.py build/me_tile/final.gds
	@echo "== coburg_me mend gds"
	@rm -rf $(MEND)/stream
	@mkdir -p $(MEND)/stream/build/coburg_me $(MEND)/stream/build/me_tile
	@ln -s $(CURDIR)/build/coburg_me/mend.def $(MEND)/stream/build/coburg_me/final.def
	@ln -s $(CURDIR)/build/me_tile/me_tile.lef $(MEND)/stream/build/me_tile/me_tile.lef
	@ln -s $(CURDIR)/build/me_tile/final.gds $(MEND)/stream/build/me_tile/final.gds
	@start=$$(date +%s); \
	( cd $(MEND)/stream && BLOCK=coburg_me $(KLAYOUT) -zz -r $(CURDIR)/$(LIB)/stream.py ) \
	  > build/coburg_me/mend_stream.log 2>&1 || { tail -20 build/coburg_me/mend_stream.log; exit 1; }; \
	echo "mend gds $$(( $$(date +%s) - start )) s 1 thread" >> build/coburg_me/runtimes.txt
	@mv $(MEND)/stream/build/coburg_me/final.gds $@
	@rm -rf $(MEND)/stream

.PHONY: coburg_me-mend-sources coburg_me-mend-synth coburg_me-mend coburg_me-mend-gds
coburg_me-mend-sources: $(MEND_SOURCES)
coburg_me-mend-synth: $(MEND)/synth.v
coburg_me-mend:       build/coburg_me/mend.odb
coburg_me-mend-gds:   build/coburg_me/mend.gds

# ----------------------------------------------------------------------------
# Vt recovery
# ----------------------------------------------------------------------------

# A stage of its own after each level's closed database, which make rebuilds
# from the frozen sources when they change. The top's starts from the
# mended database.
me_tile_VT_ECO_START   := final
coburg_me_VT_ECO_START := mend

define vt_eco_rules

build/$(1)/vt_eco.odb: export VT_ECO_START = $$($(1)_VT_ECO_START)

build/$(1)/vt_eco.md5: build/$(1)/$$($(1)_VT_ECO_START).odb $(LIB)/vt_eco.tcl $(LIB)/corners.tcl flow/$(1)/setup.tcl $(LIB)/platform.tcl $$($(1)_SDC) FORCE
	$$(signature)

build/$(1)/vt_eco.odb: build/$(1)/vt_eco.md5
	$$(call openroad_stage,$(1),vt_eco)

# stream.py reads final.def by name, so the ECO's DEF is streamed in a
# scratch folder where it stands under that name, and the top takes the
# ECO tile's GDS there
build/$(1)/vt_eco.gds: build/$(1)/vt_eco.odb $(LIB)/stream.py $$($(1)_VT_ECO_GDS)
	@echo "== $(1) vt_eco gds"
	@rm -rf build/$(1)/vt_eco_stream
	@mkdir -p build/$(1)/vt_eco_stream/build/$(1) build/$(1)/vt_eco_stream/build/me_tile
	@ln -s $(CURDIR)/build/$(1)/vt_eco.def build/$(1)/vt_eco_stream/build/$(1)/final.def
	@for link in $$($(1)_VT_ECO_LINKS); do \
	  ln -s $(CURDIR)/$$$${link%%:*} build/$(1)/vt_eco_stream/$$$${link#*:}; \
	done
	@start=$$$$(date +%s); \
	( cd build/$(1)/vt_eco_stream && BLOCK=$(1) $(KLAYOUT) -zz -r $(CURDIR)/$(LIB)/stream.py ) \
	  > build/$(1)/vt_eco_stream.log 2>&1 || { tail -20 build/$(1)/vt_eco_stream.log; exit 1; }; \
	echo "vt_eco gds $$$$(( $$$$(date +%s) - start )) s 1 thread" >> build/$(1)/runtimes.txt
	@mv build/$(1)/vt_eco_stream/build/$(1)/final.gds $$@
	@rm -rf build/$(1)/vt_eco_stream

.PHONY: $(1)-vt-eco $(1)-vt-eco-gds
$(1)-vt-eco:     build/$(1)/vt_eco.odb
$(1)-vt-eco-gds: build/$(1)/vt_eco.gds

endef

me_tile_VT_ECO_GDS     :=
coburg_me_VT_ECO_GDS   := build/me_tile/vt_eco.gds
me_tile_VT_ECO_LINKS   :=
coburg_me_VT_ECO_LINKS := build/me_tile/me_tile.lef:build/me_tile/me_tile.lef build/me_tile/vt_eco.gds:build/me_tile/final.gds

$(foreach block,$(BLOCKS),$(eval $(call vt_eco_rules,$(block))))

# Cells, area and leakage at TT by flavour, closed database against the
# ECO's. The tile's activity is the workload trace of its drop check. The
# top has no trace of its own, so its pins take the default duty.
VT_ACTIVITY_me_tile   ?= $(TILE_WORKLOAD)
VT_ACTIVITY_coburg_me ?= none

.PHONY: vt-report-me_tile vt-report-coburg_me
vt-report-me_tile: $(VT_ACTIVITY_me_tile)
vt-report-me_tile vt-report-coburg_me: vt-report-%:
	@mkdir -p $(BUILD)/$*/vt_report
	@echo "== vt_report $*"
	@for stage in final vt_eco; do \
	  BLOCK=$* ODB=$(BUILD)/$*/$$stage.odb ACTIVITY=$(VT_ACTIVITY_$*) OUT=$(BUILD)/$*/vt_report/$$stage.txt \
	    BASELINE=$$( [ $$stage = vt_eco ] && echo $(BUILD)/$*/vt_report/final.txt ) \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) checks/vt_report.tcl \
	    > $(BUILD)/$*/vt_report/$$stage.log 2>&1 || { tail -5 $(BUILD)/$*/vt_report/$$stage.log; exit 1; }; \
	done
	@cat $(BUILD)/$*/vt_report/vt_eco.rpt
