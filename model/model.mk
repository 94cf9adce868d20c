MODEL_DIR   := $(BUILD)/model
MODELS      := atc_messages atc_slice_pipeline
RUMUR_FLAGS := --threads 2 --deadlock-detection off
MODEL_CC    := cc -O2 -mcx16
MODEL_LIMIT := 300

.PHONY: model model-check model-broken model-wide
.SECONDEXPANSION:

model: model-check model-broken

# MODELS AS DESIGNED
model-check: $(MODELS:%=$(MODEL_DIR)/%.pass)

$(MODEL_DIR)/%.pass: model/%.m
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	mkdir -p $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/$*.c $<
	$(MODEL_CC) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	timeout $(MODEL_LIMIT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 || { tail -60 $(MODEL_DIR)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_DIR)/$*.log
	grep "states, " $(MODEL_DIR)/$*.log
	touch $@

# BROKEN VARIANTS
# Each variant undoes one rule of the protocol in a copy of its model and
# must be reported with the expected message, which shows that the property
# that guards the rule is live.
ack_needs_credit.model    := atc_messages
ack_needs_credit.sed      := s/^    up_ack\[s\]$$/    up_ack[s] \& credits[s] > 0 \& up_count[s] = 0/
ack_needs_credit.expect   := liveness property .* violated

release_no_drain.model    := atc_messages
release_no_drain.sed      := s/release = RELEASE_DRAIN & forall s: SliceId do walk\[s\].phase = WALK_IDLE end/release = RELEASE_DRAIN/
release_no_drain.expect   := no walk starts during a release

hold_no_drain.model       := atc_messages
hold_no_drain.sed         := s/hold_pending = h & walk\[h\].phase = WALK_IDLE/hold_pending = h/
hold_no_drain.expect      := walk read a half-edited list

release_not_refused.model  := atc_messages
release_not_refused.sed    := s/if release = RELEASE_IDLE then/if true then/
release_not_refused.expect := unexpected up_ack

scan_keeps_way.model      := atc_messages
scan_keeps_way.sed        := s/if way\[s\] = scan_extent\[s\] then/if false then/
scan_keeps_way.expect     := used the released extent

replay_overtakes.model    := atc_slice_pipeline
replay_overtakes.sed      := s/if older_in_entry(e, i, c) then/if false then/
replay_overtakes.expect   := header left out of order

hit_passes_parked.model   := atc_slice_pipeline
hit_passes_parked.sed     := s/state = REPLAYING & !has_channel(e, c) & hit then/state = REPLAYING \& hit then/
hit_passes_parked.expect  := header left out of order

send_back_alone.model     := atc_slice_pipeline
send_back_alone.sed       := s/^    n := 2;$$/    n := 1;/
send_back_alone.expect    := header left out of order

no_overlap_clear.model    := atc_slice_pipeline
no_overlap_clear.sed      := s/if overlaps(ways\[v\].ext, x) then/if false then/
no_overlap_clear.expect   := two ways hit one granule

no_failed_way_hint.model  := atc_slice_pipeline
no_failed_way_hint.sed    := s/if !ways\[w\].valid & !(hint_valid & hint_way = w) then/if !ways[w].valid then/
no_failed_way_hint.expect := headers still inside after the drain cycles

fill_over_bad_way.model   := atc_slice_pipeline
fill_over_bad_way.sed     := s/^        invalidate(w);$$//;s/ways\[v\].valid & clean(v) & covers/ways[v].valid \& covers/
fill_over_bad_way.expect  := headers still inside after the drain cycles

BROKEN := ack_needs_credit release_no_drain hold_no_drain release_not_refused scan_keeps_way \
          replay_overtakes hit_passes_parked send_back_alone no_overlap_clear \
          no_failed_way_hint fill_over_bad_way

model-broken: $(BROKEN:%=$(MODEL_DIR)/broken/%.fail)

$(MODEL_DIR)/broken/%.fail: model/$$($$*.model).m
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	mkdir -p $(@D)
	sed -e '$($*.sed)' $< > $(@D)/$*.m
	! cmp -s $< $(@D)/$*.m
	rumur $(RUMUR_FLAGS) --output $(@D)/$*.c $(@D)/$*.m
	$(MODEL_CC) -o $(@D)/$* $(@D)/$*.c -lpthread
	! timeout $(MODEL_LIMIT) $(@D)/$* > $(@D)/$*.log 2>&1
	grep -m 1 -i -E "$($*.expect)" $(@D)/$*.log
	touch $@

# WIDE PIPELINE RUN
# Three headers a channel and a four-deep queue reach the send-back case
# that two headers cannot, but take about seven minutes, so this run stays
# out of "model" and checks safety only.
model-wide: model/atc_slice_pipeline.m
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	mkdir -p $(MODEL_DIR)/wide
	sed -e 's/^  HEADERS: 2;/  HEADERS: 3;/' -e 's/^  DEPTH: 3;/  DEPTH: 4;/' -e 's/^  !drained()$$/  false/' $< > $(MODEL_DIR)/wide/pipeline.m
	! cmp -s $< $(MODEL_DIR)/wide/pipeline.m
	rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/wide/pipeline.c $(MODEL_DIR)/wide/pipeline.m
	$(MODEL_CC) -o $(MODEL_DIR)/wide/pipeline $(MODEL_DIR)/wide/pipeline.c -lpthread
	timeout 900 $(MODEL_DIR)/wide/pipeline > $(MODEL_DIR)/wide/pipeline.log 2>&1 || { tail -60 $(MODEL_DIR)/wide/pipeline.log; exit 1; }
	grep -q "No error found" $(MODEL_DIR)/wide/pipeline.log
	grep "states, " $(MODEL_DIR)/wide/pipeline.log
