# ============================================================================
# verif.mk : bench vectors, four-state simulations and mutant proofs
# ============================================================================

IVERILOG ?= iverilog
VVP      ?= vvp

FOURSTATE_DIR := build/fourstate
KIT_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
KIT_SEQ_LIB   := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------

.PHONY: vectors
vectors:
	$(PYTHON) model/gen_vectors.py

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------

# Icarus cannot parse the RTL's named struct assignment patterns, so it runs
# on a generic-gate netlist that Yosys writes without any reset or initial
# value added. The read takes about 55 minutes and 13 GB, most of it in
# opt_expr and opt_clean over the per-instance modules.
$(FOURSTATE_DIR)/coburg_me.v: $(coburg_me_RTL) tb/models/fakeram_256x64.sv
	@mkdir -p $(@D)
	$(YOSYS) -q -l $(FOURSTATE_DIR)/yosys.log -p " \
	  read_liberty -lib $(KIT_SEQ_LIB); \
	  read_verilog -sv -lib tb/models/fakeram_256x64.sv; \
	  read_slang --top coburg_me --keep-hierarchy --compat=vcs --ignore-assertions \
	    --blackboxed-module fakeram_256x64 $(coburg_me_RTL); \
	  hierarchy -check -top coburg_me; \
	  proc; opt -fast; memory; opt -fast; techmap; opt -fast; opt_clean; \
	  write_verilog -noattr $@"

$(FOURSTATE_DIR)/fourstate.vvp: $(FOURSTATE_DIR)/coburg_me.v tb/fourstate_tb.sv tb/models/fakeram_256x64.sv
	$(IVERILOG) -g2012 -s fourstate_tb -o $@ $< tb/models/fakeram_256x64.sv $(KIT_SEQ_MODEL) \
	  tb/fourstate_tb.sv 2> $(FOURSTATE_DIR)/iverilog.log || { cat $(FOURSTATE_DIR)/iverilog.log; exit 1; }

# The kit's clock gate model stays as it is, with the unused timing paths
# that Icarus reports as not supported
.PHONY: fourstate
fourstate: $(FOURSTATE_DIR)/fourstate.vvp tests/cases/fourstate.ctl.hex
	$(VVP) -n $< > $(FOURSTATE_DIR)/fourstate.log 2>&1; status=$$?; \
	  grep "^fourstate\|FOURSTATE" $(FOURSTATE_DIR)/fourstate.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^FOURSTATE PASS" $(FOURSTATE_DIR)/fourstate.log; then exit 1; fi

# ----------------------------------------------------------------------------
# Short four-state simulation
# ----------------------------------------------------------------------------

# The tile alone, so that make signoff gets a four-state run within minutes.
# Its result_scored register holds its value between results, so without its
# reset it stays unknown after reset until the first result.
FOURSTATE_SHORT_DIR := build/fourstate_short
FOURSTATE_TILE_CASE := tests/cases/fourstate_tile.bus.hex tests/cases/fourstate_tile.res.hex
DAMAGED_REGISTER    := result_scored

$(FOURSTATE_SHORT_DIR)/me_tile.v: $(me_tile_RTL)
	@mkdir -p $(@D)
	$(YOSYS) -q -l $(FOURSTATE_SHORT_DIR)/yosys.log -p " \
	  read_liberty -lib $(KIT_SEQ_LIB); \
	  read_slang --top me_tile --keep-hierarchy --compat=vcs --ignore-assertions $(me_tile_RTL); \
	  hierarchy -check -top me_tile; \
	  proc; opt -fast; memory; opt -fast; techmap; opt -fast; opt_clean; \
	  write_verilog -noattr $@"

$(FOURSTATE_SHORT_DIR)/me_tile_damaged.v: $(FOURSTATE_SHORT_DIR)/me_tile.v tb/remove_reset.py
	$(PYTHON) tb/remove_reset.py $< $(DAMAGED_REGISTER) $@

$(FOURSTATE_SHORT_DIR)/%.vvp: $(FOURSTATE_SHORT_DIR)/%.v tb/fourstate_tile_tb.sv
	$(IVERILOG) -g2012 -s fourstate_tile_tb -o $@ $< $(KIT_SEQ_MODEL) tb/fourstate_tile_tb.sv \
	  2> $(@:.vvp=.iverilog.log) || { cat $(@:.vvp=.iverilog.log); exit 1; }

.PHONY: fourstate-short fourstate-short-damaged
fourstate-short: $(FOURSTATE_SHORT_DIR)/me_tile.vvp $(FOURSTATE_TILE_CASE)
	$(VVP) -n $< > $(FOURSTATE_SHORT_DIR)/fourstate_short.log 2>&1; status=$$?; \
	  grep "^fourstate_tile\|FOURSTATE" $(FOURSTATE_SHORT_DIR)/fourstate_short.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^FOURSTATE PASS" $(FOURSTATE_SHORT_DIR)/fourstate_short.log; then exit 1; fi

fourstate-short-damaged: $(FOURSTATE_SHORT_DIR)/me_tile_damaged.vvp $(FOURSTATE_TILE_CASE)
	@log=$(FOURSTATE_SHORT_DIR)/fourstate_short_damaged.log; \
	$(VVP) -n $< > $$log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || grep -q "^FOURSTATE PASS" $$log; then \
	  echo "four-state simulation passed a netlist without the reset of $(DAMAGED_REGISTER)"; exit 1; \
	elif grep -q "FOURSTATE FAIL: [0-9]* unknown samples, [1-9][0-9]* of them after reset" $$log \
	    && grep -q "$(DAMAGED_REGISTER) is" $$log; then \
	  echo "four-state simulation failed the damaged netlist as expected:"; \
	  grep "$(DAMAGED_REGISTER) is" $$log | tail -1; grep "FOURSTATE FAIL" $$log; \
	else \
	  echo "four-state simulation failed the damaged netlist for another reason"; cat $$log; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Four-state simulation of the final netlists
# ----------------------------------------------------------------------------

# The top's final netlist with the tile's final netlist under every tile
# instance. The kit models its RVT cells alone, so the copies give every LVT
# and SLVT cell its RVT name once the Liberty files show equal pins and
# function. The run has no cell delays and does not tell the flavours apart.
NETLIST_TOP  ?= build/coburg_me/final.v
NETLIST_TILE ?= build/me_tile/final.v

FOURSTATE_FINAL_DIR ?= build/fourstate_final
KIT_VERILOG         := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_LEF             := $(FLOW_HOME)/platforms/asap7/lef
KIT_NLDM            := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Tap, filler and decap cells have supply pins alone and take the empty
# modules of the kit's empty.v, which the netlist script checks in the LEF
FINAL_MODELS    := $(sort $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*_RVT_TT_*.v)) $(KIT_VERILOG)/empty.v \
                   tb/models/fakeram_256x64.sv
FINAL_LEFS      := $(foreach flavour,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
FINAL_LIBERTY   := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT, \
                     $(wildcard $(KIT_NLDM)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))
FINAL_NETLISTS  := $(FOURSTATE_FINAL_DIR)/coburg_me.v $(FOURSTATE_FINAL_DIR)/me_tile.v
FOURSTATE_CASE  := tests/cases/fourstate.ctl.hex tests/cases/fourstate.ref.hex tests/cases/fourstate.res.hex

# The damage takes the reset of the result queue's entry count out of its
# gates. The count holds its value, so the queue's output valid loads X
# once the port reset ends.
FINAL_DAMAGED_REGISTER := u_result_queue/waiting_count
FINAL_RESET_REGISTER   := reset_n

# The limit must lie before the end of the undamaged run (1,078 ns), since
# the judgement below compares counts
FINAL_DAMAGED_LIMIT_NS := 1000

$(FOURSTATE_FINAL_DIR)/netlists.log: $(NETLIST_TOP) $(NETLIST_TILE) tb/fourstate_final_netlist.py $(FINAL_MODELS)
	@mkdir -p $(@D)
	$(PYTHON) tb/fourstate_final_netlist.py --output $(@D) --netlist $(NETLIST_TOP) --netlist $(NETLIST_TILE) \
	  $(addprefix --model ,$(FINAL_MODELS)) $(addprefix --lef ,$(FINAL_LEFS)) $(addprefix --liberty ,$(FINAL_LIBERTY)) \
	  > $@.new 2>&1 || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

$(FOURSTATE_FINAL_DIR)/coburg_me_damaged.v: $(FOURSTATE_FINAL_DIR)/netlists.log tb/fourstate_final_damage.py
	$(PYTHON) tb/fourstate_final_damage.py --netlist $(FOURSTATE_FINAL_DIR)/coburg_me.v \
	  --register $(FINAL_DAMAGED_REGISTER) --reset $(FINAL_RESET_REGISTER) \
	  $(addprefix --model ,$(FINAL_MODELS) $(FOURSTATE_FINAL_DIR)/me_tile.v) --output $@

$(FOURSTATE_FINAL_DIR)/fourstate.vvp: $(FOURSTATE_FINAL_DIR)/netlists.log tb/fourstate_tb.sv
	$(IVERILOG) -g2012 -s fourstate_tb -o $@ $(FINAL_NETLISTS) $(FINAL_MODELS) tb/fourstate_tb.sv \
	  2> $(@:.vvp=.iverilog.log) || { cat $(@:.vvp=.iverilog.log); exit 1; }

$(FOURSTATE_FINAL_DIR)/fourstate_damaged.vvp: $(FOURSTATE_FINAL_DIR)/coburg_me_damaged.v tb/fourstate_tb.sv \
    tb/fourstate_final_limit.sv
	$(IVERILOG) -g2012 -s fourstate_tb -s fourstate_final_limit -o $@ $< $(FOURSTATE_FINAL_DIR)/me_tile.v \
	  $(FINAL_MODELS) tb/fourstate_tb.sv tb/fourstate_final_limit.sv \
	  2> $(@:.vvp=.iverilog.log) || { cat $(@:.vvp=.iverilog.log); exit 1; }

# Each log ends with the simulator's exit status, and the targets below
# judge it. The damaged run stops at a time limit, since its stalled
# handshakes would hold it for hours.
$(FOURSTATE_FINAL_DIR)/fourstate.log: $(FOURSTATE_FINAL_DIR)/fourstate.vvp $(FOURSTATE_CASE)
	$(VVP) -n $< > $@.new 2>&1; echo "vvp exit status $$?" >> $@.new
	@mv $@.new $@

$(FOURSTATE_FINAL_DIR)/fourstate_damaged.log: $(FOURSTATE_FINAL_DIR)/fourstate_damaged.vvp $(FOURSTATE_CASE)
	$(VVP) -n $< +limit_ns=$(FINAL_DAMAGED_LIMIT_NS) > $@.new 2>&1; echo "vvp exit status $$?" >> $@.new
	@mv $@.new $@

# Both runs start from the same values and the damaged one stops first, so
# any unknown sample beyond those of the whole undamaged run comes from the
# removed reset
.PHONY: fourstate-final fourstate-final-damaged
fourstate-final: $(FOURSTATE_FINAL_DIR)/fourstate.log
	@grep "^fourstate\|FOURSTATE\|^vvp" $<
	@if ! grep -q "^vvp exit status 0$$" $< || ! grep -q "^FOURSTATE PASS" $<; then \
	  echo "four-state simulation of the final netlists failed, log in $<"; exit 1; \
	fi

fourstate-final-damaged: $(FOURSTATE_FINAL_DIR)/fourstate_damaged.log $(FOURSTATE_FINAL_DIR)/fourstate.log
	@log=$(FOURSTATE_FINAL_DIR)/fourstate_damaged.log; \
	base=$$(sed -n 's/.*FOURSTATE FAIL: \([0-9]*\) unknown samples.*/\1/p' $(FOURSTATE_FINAL_DIR)/fourstate.log); \
	if grep -q "^FOURSTATE PASS" $(FOURSTATE_FINAL_DIR)/fourstate.log; then base=0; fi; \
	count=$$(sed -n 's/.*FOURSTATE FAIL: \([0-9]*\) unknown samples.*/\1/p' $$log); \
	if grep -q "^FOURSTATE PASS" $$log; then \
	  echo "four-state simulation passed a netlist without the reset of $(FINAL_DAMAGED_REGISTER)"; exit 1; \
	elif grep -q "^vvp exit status 0$$" $$log; then \
	  echo "four-state simulation of the damaged netlist ended with status 0 and no verdict"; exit 1; \
	elif [ -z "$$base" ] || [ -z "$$count" ]; then \
	  echo "four-state simulation gave no count of unknown samples"; tail -5 $$log; exit 1; \
	elif [ $$count -le $$base ]; then \
	  echo "damaged netlist: $$count unknown samples, undamaged: $$base, so the damage did not show"; exit 1; \
	else \
	  echo "four-state simulation failed the damaged netlist as expected:"; \
	  grep "FOURSTATE FAIL" $$log; echo "undamaged netlist: $$base unknown samples"; \
	fi

# ----------------------------------------------------------------------------
# Mutant proofs
# ----------------------------------------------------------------------------

# Inverted promote of the vertical phase copy, proved equivalent in two
# steps: the tile under its bus rule, then the feeder keeping that rule.
# Each proof also runs its cover, and the tile's proof without the rule
# must find a counterexample.
SBY        ?= sby
FORMAL_DIR := build/formal

.PHONY: prove-promote
prove-promote:
	@mkdir -p $(FORMAL_DIR)
	@for proof in promote_tile context_lead; do \
	  echo "== $$proof"; \
	  $(SBY) --sequential -j 1 -f tests/formal/$$proof.sby --prefix $(FORMAL_DIR)/$$proof \
	    > $(FORMAL_DIR)/$$proof.log 2>&1; status=$$?; \
	  grep "DONE" $(FORMAL_DIR)/$$proof.log; \
	  if [ $$status -ne 0 ]; then tail -20 $(FORMAL_DIR)/$$proof.log; exit 1; fi; \
	done

# Mutant 107 against the batches next to an unscored one: bus row spacing,
# the mutant's extra chunks, the SATD column pass, and the filter window, row
# buffer and source copy refilled by each batch. Their wrong runs claim one
# cycle less between row beats, allow rows 3 cycles apart, let every average
# chunk come one cycle early, claim the window after 19 chunks, claim a
# partner from an unwritten entry, and count a chunk taken with the source
# load as one after it.
LATER_BATCH_PROOFS := row_spacing extra_chunks column_pass window_refill buffer_refill source_refill

# Survivors 15 and 107 of the mutant draw. Yosys applies each mutation to
# its own copy of the module, and make checks the line in which it reports
# it, since an empty mutation would compare the design with itself. Each
# proof also has a run with a wrong input or a wrong claim that must find a
# counterexample (bit 6 in place of bit 5, offsets up to 20, a row limit of
# 18, a scaler one cycle short, row 0 six cycles after C1, the C1 of the
# next batch claimed for row 0, zero cost claimed for a scored result), and
# make checks that each of the last five fails on its own claim and not on
# a step of its argument. The point of the scaler stand-in must be a solver
# constant, which make checks in the model of every task that uses it.
SURVIVOR_PROOFS := step_select window_offset scored_offset scaled_offset tile_offset context_batch \
                   unscored_result $(LATER_BATCH_PROOFS)
POINT_TASKS     := $(foreach proof,scaled_offset tile_offset,$(proof)_prove $(proof)_cover) \
                   scaled_offset_short_latency tile_offset_early_row_zero

# The order in which a batch refills the tile's stores is proved on the
# tile's reference path by k-induction. The whole sby run is held to a time
# limit by timeout, since sby with a limit of its own once left its solver
# running, and a run that reaches the limit is a failure.
REFILL_SBY        := tests/formal/batch_refill.sby
REFILL_LOG        := $(FORMAL_DIR)/batch_refill.log
REFILL_TIME_LIMIT := 1800

# The tile registers that the mutant's row test reaches, read with Yosys.
# The wrong run leaves the coefficient store out of the claimed groups.
REACH_CHECK := TILE_SOURCES="$(me_tile_RTL)" $(YOSYS) -c tests/formal/pick_reach.tcl

# Two checks of mutant 107 read netlists with Yosys instead of a solver:
# the input cone of the tile's result flags, and the register stages of the
# scaler. Each has a wrong claim that must fail on its own assertion.
TILE_CHECK := TILE_SOURCES="$(me_tile_RTL)" $(YOSYS) -c tests/formal/pick_cone.tcl

# Source lines of the assertions that a wrong run must break
define failed_lines
sed -n 's/.*Assert failed in $(1): $(1)\.sv:\([0-9]*\)\..*/\1/p' $(FORMAL_DIR)/$(1).log | sort -u
endef

.PHONY: prove-survivors
prove-survivors:
	@mkdir -p $(FORMAL_DIR)
	@for proof in $(SURVIVOR_PROOFS); do \
	  echo "== $$proof"; \
	  $(SBY) --sequential -j 1 -f tests/formal/$$proof.sby --prefix $(FORMAL_DIR)/$$proof \
	    > $(FORMAL_DIR)/$$proof.log 2>&1; status=$$?; \
	  grep "DONE" $(FORMAL_DIR)/$$proof.log; \
	  if [ $$status -ne 0 ]; then tail -20 $(FORMAL_DIR)/$$proof.log; exit 1; fi; \
	done
	@for task in step_select_prove step_select_cover; do \
	  grep -q 'Add input constant 0 at .*u_mutant\.[^ ]*\.A\[5\]\.' $(FORMAL_DIR)/$$task/model/design.log \
	    || { echo "$$task: mutation not applied"; exit 1; }; \
	done
	@grep -q 'Add input constant 0 at .*u_mutant\.[^ ]*\.A\[6\]\.' $(FORMAL_DIR)/step_select_wrong_bit/model/design.log \
	  || { echo "step_select_wrong_bit: mutation not applied"; exit 1; }
	@for task in window_offset_prove window_offset_cover window_offset_limit_20 \
	    extra_chunks_prove extra_chunks_cover extra_chunks_spacing_3; do \
	  grep -q 'Add output constant 1 at .*u_mutant\.[^ ]*\.Y\[0\]\.' $(FORMAL_DIR)/$$task/model/design.log \
	    || { echo "$$task: mutation not applied"; exit 1; }; \
	done
	@for task in $(POINT_TASKS); do \
	  [ "$$(grep -c 'cell $$anyconst .*u_scaler_y\.u_point\.' $(FORMAL_DIR)/$$task/model/design.il)" -eq 2 ] \
	    || { echo "$$task: scaler point is not a constant"; exit 1; }; \
	done
	@check() { \
	  proof=$$1; task=$$2; claim=$$3; lines=$$4; \
	  [ -n "$$lines" ] || { echo "$${proof}_$$task: no failed assertion"; exit 1; }; \
	  for line in $$lines; do \
	    sed -n "$${line}p" tests/formal/$$proof.sv | grep -q "$$claim" \
	      || { echo "$${proof}_$$task: assertion of line $$line failed"; exit 1; }; \
	  done; \
	}; \
	check scored_offset limit_18 ROW_LIMIT "$$($(call failed_lines,scored_offset))" && \
	check scaled_offset short_latency tile_dy1 "$$($(call failed_lines,scaled_offset))" && \
	check tile_offset early_row_zero expected_dy "$$($(call failed_lines,tile_offset))" && \
	check context_batch next_batch BATCH_OFFSET "$$($(call failed_lines,context_batch))" && \
	check unscored_result scored result_cost "$$($(call failed_lines,unscored_result))" && \
	check row_spacing spacing_5 "since_row >= 4'(SPACING)" "$$($(call failed_lines,row_spacing))" && \
	check extra_chunks spacing_3 "assert (same)" "$$($(call failed_lines,extra_chunks))" && \
	check column_pass early_chunks "transform_in\[i\] == held" "$$($(call failed_lines,column_pass))" && \
	check window_refill short_fill "first_entries\[p\] == second_entries" "$$($(call failed_lines,window_refill))" && \
	check buffer_refill any_entry "partner_q\[j\] ==" "$$($(call failed_lines,buffer_refill))" && \
	check source_refill load_cycle_chunk "residual\[k\] ==" "$$($(call failed_lines,source_refill))"
	@echo "== pick_cone"
	@$(TILE_CHECK) > $(FORMAL_DIR)/pick_cone.log 2>&1 \
	  || { tail -20 $(FORMAL_DIR)/pick_cone.log; exit 1; }
	@grep "^pick_cone:" $(FORMAL_DIR)/pick_cone.log
	@CHECKED_OUTPUTS=result_cost $(TILE_CHECK) > $(FORMAL_DIR)/pick_cone_cost.log 2>&1 \
	  && { echo "pick_cone_cost: passed a cone that holds the pick"; exit 1; }; \
	  grep -q "ERROR: Assertion failed: selection is not empty: @cone @pick_cells %i" $(FORMAL_DIR)/pick_cone_cost.log \
	    || { echo "pick_cone_cost: failed for another reason"; tail -20 $(FORMAL_DIR)/pick_cone_cost.log; exit 1; }; \
	  echo "pick_cone_cost: FAIL as required, the cone of result_cost holds the pick"
	@echo "== scaler_stages"
	@$(YOSYS) -c tests/formal/scaler_stages.tcl > $(FORMAL_DIR)/scaler_stages.log 2>&1 \
	  || { tail -20 $(FORMAL_DIR)/scaler_stages.log; exit 1; }
	@grep "^scaler_stages:" $(FORMAL_DIR)/scaler_stages.log
	@CLAIMED_STAGES=4 $(YOSYS) -c tests/formal/scaler_stages.tcl > $(FORMAL_DIR)/scaler_stages_4.log 2>&1 \
	  && { echo "scaler_stages_4: passed a claim of 4 stages"; exit 1; }; \
	  grep -q "ERROR: Assertion failed: selection is not empty: @cone_1 t:\$$dff %i" $(FORMAL_DIR)/scaler_stages_4.log \
	    || { echo "scaler_stages_4: failed for another reason"; tail -20 $(FORMAL_DIR)/scaler_stages_4.log; exit 1; }; \
	  echo "scaler_stages_4: FAIL as required, a register lies before stage 1"
	@echo "== pick_reach"
	@$(REACH_CHECK) > $(FORMAL_DIR)/pick_reach.log 2>&1 \
	  || { tail -20 $(FORMAL_DIR)/pick_reach.log; exit 1; }
	@grep "^pick_reach:" $(FORMAL_DIR)/pick_reach.log
	@LEFT_OUT=store TILE_NETLIST=$(FORMAL_DIR)/pick_reach.il $(YOSYS) -c tests/formal/pick_reach.tcl \
	  > $(FORMAL_DIR)/pick_reach_store.log 2>&1 \
	  && { echo "pick_reach_store: passed a claim without the coefficient store"; exit 1; }; \
	  grep -q "ERROR: Assertion failed: selection is not empty: @outside" $(FORMAL_DIR)/pick_reach_store.log \
	    || { echo "pick_reach_store: failed for another reason"; tail -20 $(FORMAL_DIR)/pick_reach_store.log; exit 1; }; \
	  echo "pick_reach_store: FAIL as required, the row test reaches the coefficient store"
	@echo "prove-survivors: every mutation applied, every wrong run failed on its own claim"

# Step 7h of mutant 107. The target passes only on a proof by k-induction,
# with each wrong run failing on its own claim.
.PHONY: prove-batch-refill
prove-batch-refill:
	@mkdir -p $(FORMAL_DIR)
	@echo "== batch_refill"
	@timeout -k 60 $(REFILL_TIME_LIMIT) $(SBY) --sequential -j 2 -f $(REFILL_SBY) \
	    --prefix $(FORMAL_DIR)/batch_refill > $(REFILL_LOG) 2>&1; status=$$?; \
	  grep "DONE" $(REFILL_LOG); \
	  if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
	    echo "batch_refill: stopped at the limit of $(REFILL_TIME_LIMIT) s, not proved"; exit 1; \
	  fi; \
	  grep -q "[/[]batch_refill_prove\] summary: successful proof by k-induction\.$$" $(REFILL_LOG) \
	    && grep -q "[/[]batch_refill_prove\] DONE (PASS, rc=0)" $(REFILL_LOG) \
	    || { echo "batch_refill_prove: not proved"; tail -20 $(REFILL_LOG); exit 1; }; \
	  check() { \
	    task=$$1; claim=$$2; \
	    grep -q "[/[]batch_refill_$$task\] DONE (FAIL, rc=0)" $(REFILL_LOG) \
	      || { echo "batch_refill_$$task: did not fail"; exit 1; }; \
	    lines=$$(sed -n "s|.*[/[]batch_refill_$$task\] summary: *failed assertion .* at batch_refill\.sv:\([0-9]*\)\..*|\1|p" \
	      $(REFILL_LOG) | sort -u); \
	    [ -n "$$lines" ] || { echo "batch_refill_$$task: no failed assertion"; exit 1; }; \
	    for line in $$lines; do \
	      sed -n "$${line}p" tests/formal/batch_refill.sv | grep -qF "$$claim" \
	        || { echo "batch_refill_$$task: assertion of line $$line failed"; exit 1; }; \
	    done; \
	    echo "batch_refill_$$task: FAIL as required, on line $$lines"; \
	  }; \
	  check average_lead_6 "assert (loaded);"; \
	  check window_21 "assert (window_full_qq[k]);"; \
	  check no_bypass "assert ((BYPASS_COUNTS && u_average.bypass) || written);"; \
	  check store_at_column_start "assert (store_fresh);"; \
	  [ $$status -eq 0 ] || { echo "batch_refill: sby ended with status $$status"; exit 1; }; \
	  echo "batch_refill: PROVED by k-induction, every wrong run failed on its own claim"

# Survivor 104 of the mended draw, an entry's clock enable that ignores the
# handshake, on the patched window control. The target passes only on a
# proof by k-induction, with the wrong run failing on its own claim.
PORT_BUFFER_LOG := $(FORMAL_DIR)/port_buffer.log

.PHONY: prove-port-buffer
prove-port-buffer: coburg_me-mend-sources
	@mkdir -p $(FORMAL_DIR)
	@echo "== port_buffer"
	@timeout -k 60 600 $(SBY) --sequential -j 1 -f tests/formal/port_buffer.sby \
	    --prefix $(FORMAL_DIR)/port_buffer > $(PORT_BUFFER_LOG) 2>&1; status=$$?; \
	  grep "DONE" $(PORT_BUFFER_LOG); \
	  grep -q "[/[]port_buffer_prove\] summary: successful proof by k-induction\.$$" $(PORT_BUFFER_LOG) \
	    && grep -q "[/[]port_buffer_prove\] DONE (PASS, rc=0)" $(PORT_BUFFER_LOG) \
	    || { echo "port_buffer_prove: not proved"; tail -20 $(PORT_BUFFER_LOG); exit 1; }; \
	  grep -q "[/[]port_buffer_claim_one\] DONE (FAIL, rc=0)" $(PORT_BUFFER_LOG) \
	    || { echo "port_buffer_claim_one: did not fail"; exit 1; }; \
	  lines=$$(sed -n "s|.*[/[]port_buffer_claim_one\] summary: *failed assertion .* at port_buffer\.sv:\([0-9]*\)\..*|\1|p" \
	    $(PORT_BUFFER_LOG) | sort -u); \
	  [ -n "$$lines" ] || { echo "port_buffer_claim_one: no failed assertion"; exit 1; }; \
	  for line in $$lines; do \
	    sed -n "$${line}p" tests/formal/port_buffer.sv | grep -qF "assert (u_window_ctrl.head_pop);" \
	      || { echo "port_buffer_claim_one: assertion of line $$line failed"; exit 1; }; \
	  done; \
	  echo "port_buffer_claim_one: FAIL as required, on line $$lines"; \
	  [ $$status -eq 0 ] || { echo "port_buffer: sby ended with status $$status"; exit 1; }; \
	  echo "port_buffer: PROVED by k-induction, the wrong run failed on its own claim"
