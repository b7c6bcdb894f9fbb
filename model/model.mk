MODEL_BUILD  := build/model
MODEL_NAMES  := sideband grant_pipeline
RUMUR_FLAGS  := --threads 4 --colour off
MODEL_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: model model-planted model-as-written rumur-installed

# CI does not run the models, so the checker is installed on first use.
rumur-installed:
	@command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | rumur-installed
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.exe: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.m: model/%.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

# MODEL RUNS
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .exe,$(MODEL_NAMES)))
	@for name in $(MODEL_NAMES); do \
	  echo "== $$name"; \
	  $(MODEL_BUILD)/$$name.exe > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  sed -n '/^Status:/,$$p' $(MODEL_BUILD)/$$name.log | grep -v '^$$'; \
	  test $$status -eq 0 || exit 1; \
	done

# VARIANTS THAT MUST FAIL
# Each copy flips one switch. The run must stop on an error, and the first
# error is printed.
define model_variant
$(MODEL_BUILD)/$(1)_$(2).m: model/$(1).m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^\(  $(3) *\): [a-z]*;/\1: $(4);/' $$< > $$@
	grep -q '^  $(3) *: $(4);' $$@

MODEL_VARIANTS_$(5) += $(1)_$(2)
endef

$(eval $(call model_variant,sideband,no_duplicates,PLANTED_BUG,true,planted))
$(eval $(call model_variant,grant_pipeline,credit_out,PLANTED_BUG,true,planted))
$(eval $(call model_variant,sideband,no_resync,RESYNC_AFTER_TIMEOUT,false,written))
$(eval $(call model_variant,sideband,ts2_ends_active,TS2_ENDS_ACTIVE,true,written))
$(eval $(call model_variant,grant_pipeline,blind_cycle1,BIND_SEES_CYCLE1,false,written))
$(eval $(call model_variant,grant_pipeline,two_slots,BIND_CHECKS_OLD_SLOT,false,written))
$(eval $(call model_variant,grant_pipeline,late_pick,BIND_WAITS_ELIGIBLE,false,written))

define run_failing
@for name in $(1); do \
  echo "== $$name"; \
  if $(MODEL_BUILD)/$$name.exe > $(MODEL_BUILD)/$$name.log 2>&1; then \
    echo "$$name: no error found"; exit 1; \
  fi; \
  grep -m1 -E 'failed|deadlock' $(MODEL_BUILD)/$$name.log; \
  sed -n '/^State Space Explored:/,$$p' $(MODEL_BUILD)/$$name.log | grep -v '^$$'; \
done
endef

model-planted: $(addprefix $(MODEL_BUILD)/,$(addsuffix .exe,$(MODEL_VARIANTS_planted)))
	$(call run_failing,$(MODEL_VARIANTS_planted))

model-as-written: $(addprefix $(MODEL_BUILD)/,$(addsuffix .exe,$(MODEL_VARIANTS_written)))
	$(call run_failing,$(MODEL_VARIANTS_written))
