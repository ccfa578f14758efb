# Murphi models of the context protocol and the stripe-table merge pipeline

MODEL_DIR := build/murphi
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
RUMUR := rumur
MODEL_CC := cc
MODEL_CFLAGS := -O2 -mcx16

MODEL_RUNS := context context_flight context_reset merge merge_slots
MODEL_RUNS += context_repeat context_repeat_flight context_repeat_reset

.PHONY: model
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .pass,$(MODEL_RUNS)))
	@grep -H -E "states, .* rules fired" $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODEL_RUNS)))

.SECONDARY: $(foreach run,$(MODEL_RUNS),$(addprefix $(MODEL_DIR)/$(run),.m .c .bin))

$(MODEL_DIR):
	mkdir -p $@

# sizes other than the ones in the .m files
$(MODEL_DIR)/context.m: model/context.m | $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/context_flight.m: model/context.m | $(MODEL_DIR)
	sed -e 's/^  NCTX : 2;/  NCTX : 1;/' -e 's/^  NSLOT : 2;/  NSLOT : 1;/' \
	    -e 's/^  NFLIGHT : 1;/  NFLIGHT : 2;/' $< > $@

# A reset is always enabled, so the drain property says nothing in this run.
$(MODEL_DIR)/context_reset.m: model/context.m | $(MODEL_DIR)
	sed -e 's/^  RESET_RUN : false;/  RESET_RUN : true;/' \
	    -e '/^-- every open stripe can still drain/,$$d' $< > $@

# Release 1.3's context model with the refill read repeat, from eco/model.patch
# on a copy
MODEL_ECO := $(MODEL_DIR)/eco/model/context.m

$(MODEL_ECO): model/context.m model/reference.py eco/model.patch | $(MODEL_DIR)
	rm -rf $(MODEL_DIR)/eco
	mkdir -p $(MODEL_DIR)/eco
	cp -r model $(MODEL_DIR)/eco/
	patch -p1 -s -d $(MODEL_DIR)/eco < eco/model.patch

$(MODEL_DIR)/context_repeat.m: $(MODEL_ECO)
	cp $< $@

$(MODEL_DIR)/context_repeat_flight.m: $(MODEL_ECO)
	sed -e 's/^  NCTX : 2;/  NCTX : 1;/' -e 's/^  NSLOT : 2;/  NSLOT : 1;/' \
	    -e 's/^  NFLIGHT : 1;/  NFLIGHT : 2;/' $< > $@

$(MODEL_DIR)/context_repeat_reset.m: $(MODEL_ECO)
	sed -e 's/^  RESET_RUN : false;/  RESET_RUN : true;/' \
	    -e '/^-- every open stripe can still drain/,$$d' $< > $@

$(MODEL_DIR)/merge.m: model/merge.m | $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/merge_slots.m: model/merge.m | $(MODEL_DIR)
	sed -e 's/^  NSLOT : 1;/  NSLOT : 2;/' -e 's/^  K : 2;/  K : 1;/' \
	    -e 's/^  NTAG : 4;/  NTAG : 3;/' $< > $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off \
	    --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A time-out, a crash or any error found fails the run.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	rm -f $@
	timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_DIR)/$*.log 2>&1
	grep -q "No error found" $(MODEL_DIR)/$*.log
	touch $@
