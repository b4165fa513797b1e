# ============================================================================
# model.mk : Murphi model checks of ordering and completion pipeline
# ============================================================================

MODEL_BUILD   := build/model
MODEL_SOURCE  := model/murphi
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
RUMUR         ?= rumur
MODEL_CC      ?= cc

# ============================================================================
# Runs
# ============================================================================

# name, model, constant overrides, expected result (pass, or the message of
# the check that must fail)
MODEL_RUNS :=

define model_run
MODEL_RUNS += model-$(1)
model-$(1): $(MODEL_SOURCE)/$(2).m $(MODEL_SOURCE)/../model.mk
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the rumur package"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@cp $(MODEL_SOURCE)/$(2).m $(MODEL_BUILD)/$(1).m
	@for setting in $(3); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  grep -Eq "^  $$$$name +: " $(MODEL_BUILD)/$(1).m || { echo "model $(1): no constant $$$$name"; exit 1; }; \
	  sed -Ei "s/^(  $$$$name +: ).*;/\1$$$$value;/" $(MODEL_BUILD)/$(1).m; \
	done
	@$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@start=$$$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$(1).log | head -n 1); \
	if [ $$$$status -eq 124 ]; then \
	  echo "model $(1): FAIL, past $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ "$(4)" = pass ]; then \
	  if [ $$$$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    echo "model $(1): pass, $$$$states, $$$$seconds s"; \
	  else \
	    echo "model $(1): FAIL, see $(MODEL_BUILD)/$(1).log"; \
	    grep -A 2 'error trace for' $(MODEL_BUILD)/$(1).log; exit 1; \
	  fi; \
	elif [ $$$$status -ne 0 ] && grep -q "$(4)" $(MODEL_BUILD)/$(1).log; then \
	  echo "model $(1): counterexample found as expected ($(4)), $$$$seconds s"; \
	else \
	  echo "model $(1): FAIL, expected the counterexample '$(4)', see $(MODEL_BUILD)/$(1).log"; exit 1; \
	fi
endef

$(eval $(call model_run,ordering,ordering,,pass))
$(eval $(call model_run,ordering_ido,ordering,IDO_RULE=2 TLP_LIMIT=4,pass))
$(eval $(call model_run,ordering_ido_single_compare,ordering,IDO_RULE=1 TLP_LIMIT=4,completion passes an earlier posted TLP))
$(eval $(call model_run,ordering_narrow_count,ordering,COUNT_MOD=2,completion passes an earlier posted TLP))
$(eval $(call model_run,cpl_rtl,cpl_rtl,,pass))
$(eval $(call model_run,cpl_rtl_three_tags,cpl_rtl,TAGS=3 SHAPES=1,pass))
$(eval $(call model_run,cpl_rtl_deep_queue,cpl_rtl,TAGS=3 SHAPES=1 QUEUE_DEPTH=3 URGENT_AGE=6,pass))
$(eval $(call model_run,cpl_rtl_drain_take,cpl_rtl,TAGS=3 SHAPES=1 CELL_STALLS=false SHOW_DRAIN_TAKE=true,completion left decode in the drain of its context))
$(eval $(call model_run,cpl_pipeline_no_fence,cpl_pipeline,WRITE_FENCE=false,completion used another request's context))
$(eval $(call model_run,cpl_pipeline_same_tag_residue,cpl_pipeline,RESIDUE_READ_ALWAYS=false,no residue source for a merging completion))
$(eval $(call model_run,cpl_pipeline_stale_bypass,cpl_pipeline,WRITE_UPDATES_BYPASS=false,completion of an open request dropped))

# ============================================================================
# Mutants
# ============================================================================

# Every mutant of mutants.list must fail with its own check, so that each
# check is seen to fail once.
MODEL_RUNS += model-mutants
model-mutants: $(MODEL_SOURCE)/mutants.list $(MODEL_SOURCE)/ordering.m $(MODEL_SOURCE)/cpl_rtl.m
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the rumur package"; exit 1; }
	@mkdir -p $(MODEL_BUILD)/mutants
	@trim() { printf '%s' "$$1" | sed 's/^ *//; s/ *$$//'; }; \
	count=0; \
	while IFS='@' read -r name model settings script expected; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  name=$$(trim "$$name"); model=$$(trim "$$model"); settings=$$(trim "$$settings"); \
	  script=$$(trim "$$script"); expected=$$(trim "$$expected"); \
	  base=$(MODEL_BUILD)/mutants/$$name; \
	  cp $(MODEL_SOURCE)/$$model.m $$base.m; \
	  for setting in $$settings; do \
	    sed -Ei "s/^(  $${setting%%=*} +: ).*;/\1$${setting#*=};/" $$base.m; \
	  done; \
	  cp $$base.m $$base.unmutated.m; \
	  sed -i "$$script" $$base.m; \
	  if cmp -s $$base.m $$base.unmutated.m; then echo "model mutant $$name: FAIL, edit did not apply"; exit 1; fi; \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --output $$base.c $$base.m || exit 1; \
	  $(MODEL_CC) -O2 -mcx16 -o $$base $$base.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -A 2 'error trace for' $$base.log | grep -q "$$expected"; then \
	    echo "model mutant $$name: FAIL, expected '$$expected', see $$base.log"; exit 1; \
	  fi; \
	  count=$$((count + 1)); \
	done < $(MODEL_SOURCE)/mutants.list; \
	echo "model mutants: $$count of $$count caught by their own check"

# Each verifier uses MODEL_THREADS threads, so the runs go one at a time.
.NOTPARALLEL: model
.PHONY: model $(MODEL_RUNS)
model: $(MODEL_RUNS)
