# MURPHI MODELS
MURPHI_SOURCE ?= model/murphi
MURPHI_BUILD ?= build/murphi
MURPHI_MODELS := slots pipeline
MURPHI_TIMEOUT ?= 300
RUMUR_FLAGS := --threads 4 --deadlock-detection stuttering
MURPHI_CC := cc -O2 -mcx16

MURPHI_BINARIES := $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%)
MURPHI_TOOL := $(MURPHI_BUILD)/rumur.version

.PHONY: model model-faults

model: $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.log)

# rumur comes from the Debian package of the same name
$(MURPHI_TOOL):
	@mkdir -p $(@D)
	@command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	rumur --version > $@

$(MURPHI_BUILD)/%.c: $(MURPHI_SOURCE)/%.m | $(MURPHI_TOOL)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MURPHI_BINARIES): $(MURPHI_BUILD)/%: $(MURPHI_BUILD)/%.c
	$(MURPHI_CC) -o $@ $< -lpthread

# The verifier exits with 1 on an error. A run cut off by the timeout counts
# as a failure too, because its state space was not covered.
$(MURPHI_BUILD)/%.log: $(MURPHI_BUILD)/%
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MURPHI_TIMEOUT) $< > $@.run 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -ne 0 ]; then \
	  grep -v -e 'thread [0-9]*:' -e 'further liveness' $@.run | head -n 80; \
	  echo "$*: FAILED (exit $$status after $$seconds s, full output in $@.run)"; \
	  exit 1; \
	fi; \
	mv $@.run $@; \
	echo "$*: $$(grep -E 'states, [0-9]+ rules fired' $@ | sed 's/^[[:space:]]*//') (wall $$seconds s)"

# FAULT RUNS
# Each fault edits a scratch copy of one model and must make the checker
# report the given message. This shows that every check can fail. Faults
# run on one thread, because with more the first error found can change from
# run to run. The liveness faults have a single error to find and keep four
# threads to stay inside the timeout.
MURPHI_FAULTS := \
  slots-alloc-pointer slots-read-address slots-early-read \
  slots-ready-in-reset slots-command-in-reset slots-reset-one-side \
  slots-double-release slots-release-order slots-free-count \
  slots-part-over-ring slots-part-over-ring-drain slots-live-over-count \
  slots-part-over-live \
  pipeline-early-read pipeline-fill-address pipeline-row-bank-order pipeline-no-hold \
  pipeline-fill-priority pipeline-credit-reset pipeline-credit-leak

slots-alloc-pointer.model := slots
slots-alloc-pointer.edit := s/alloc_pointer := (alloc_pointer + next_width \* next_height) % RING;/alloc_pointer := (alloc_pointer + next_width * next_height - 1) % RING;/
slots-alloc-pointer.expect := slot written while another footprint still reads it

slots-read-address.model := slots
slots-read-address.edit := s/s := (e.base + e.rows_read \* e.width + x) % RING;/s := (e.base + e.rows_read * e.height + x) % RING;/
slots-read-address.expect := read of a slot owned by another footprint

slots-early-read.model := slots
slots-early-read.edit := s/return row < fill_rows;/return row <= fill_rows;/
slots-early-read.expect := read of a slot its fill has not written

slots-ready-in-reset.model := slots
slots-ready-in-reset.edit := /^-- RESET/i rule "fp_ready high in reset" !fill_in_reset \& seq_in_reset \& descriptor_waiting ==> begin descriptor_waiting := false; end;
slots-ready-in-reset.expect := descriptor out of allocation order

slots-command-in-reset.model := slots
slots-command-in-reset.edit := /^-- RESET/i rule "seq_cmd_ready high in reset" !fill_in_reset \& seq_in_reset \& taken_by_sequencer < queued ==> begin taken_by_sequencer := taken_by_sequencer + 1; retire_command(); end;
slots-command-in-reset.expect := descriptor does not belong to the open part

slots-reset-one-side.model := slots
slots-reset-one-side.edit := s/^  fill_in_reset \& both_in_reset/  fill_in_reset/
slots-reset-one-side.expect := descriptor does not belong to the open part

slots-double-release.model := slots
slots-double-release.edit := /^-- RESET/i rule "fp_release twice" !seq_in_reset \& !fill_in_reset \& table_count > 0 \& table[0].rows_read = table[0].height ==> begin take_release(table[0].tag); end;
slots-double-release.expect := release with no footprint allocated

slots-release-order.model := slots
slots-release-order.edit := s/^  !seq_in_reset \& table_count > 0 \& table\[0\].rows_read = table\[0\].height/  !seq_in_reset \& table_count > 0 \& table[table_count - 1].rows_read = table[table_count - 1].height/; s/^    take_release(table\[0\].tag);/    take_release(table[table_count - 1].tag);/
slots-release-order.expect := release out of allocation order

slots-free-count.model := slots
slots-free-count.edit := s/^  free_slots := free_slots + allocated\[0\].width \* allocated\[0\].height;/  free_slots := free_slots + allocated[0].width;/
slots-free-count.expect := invariant "free count matches the allocations" failed

slots-part-over-ring.model := slots
slots-part-over-ring.edit := s/^  FP_SLOTS: 2; /  FP_SLOTS: 3; /; s/^  PART_SLOTS: 4; /  PART_SLOTS: 6; /
slots-part-over-ring.expect := deadlock

slots-part-over-ring-drain.model := slots
slots-part-over-ring-drain.edit := $(slots-part-over-ring.edit)
slots-part-over-ring-drain.flags := --threads 4 --deadlock-detection off
slots-part-over-ring-drain.expect := liveness property "the slot ring can drain" violated

slots-live-over-count.model := slots
slots-live-over-count.edit := s/^  LIVE: 2; /  LIVE: 3; /; s/^  PART_FOOTPRINTS: 2; /  PART_FOOTPRINTS: 3; /
slots-live-over-count.expect := read of a slot its fill has not written

slots-part-over-live.model := slots
slots-part-over-live.edit := s/^  PART_FOOTPRINTS: 2; /  PART_FOOTPRINTS: 3; /
slots-part-over-live.expect := deadlock

pipeline-early-read.model := pipeline
pipeline-early-read.edit := s/    return row \/ ROW_BANKS < fill_rows;/    return row \/ ROW_BANKS <= fill_rows;/
pipeline-early-read.expect := read of unfilled data

pipeline-fill-address.model := pipeline
pipeline-fill-address.edit := s/ \* f.width + (w \/ ROW_BANKS) % f.width) % RING;/ * f.width) % RING;/
pipeline-fill-address.expect := fill lost a write

pipeline-row-bank-order.model := pipeline
pipeline-row-bank-order.edit := s/^  if forall b: bank_t do row_ends\[b\] > 0 end then/  if exists b: bank_t do row_ends[b] > 0 end then/
pipeline-row-bank-order.expect := fill lost a write

pipeline-no-hold.model := pipeline
pipeline-no-hold.edit := s/^  rd_req := !rd_hold \& live > 0/  rd_req := live > 0/
pipeline-no-hold.expect := fill starved

pipeline-fill-priority.model := pipeline
pipeline-fill-priority.edit := s/^    grant\[b\] := pending\[b\].valid \& !(rd_req \& read_bank = b);/    grant[b] := pending[b].valid;/
pipeline-fill-priority.expect := read and fill on one SRAM

pipeline-credit-reset.model := pipeline
pipeline-credit-reset.edit := s/^  CREDITS: OUT_BEATS; /  CREDITS: OUT_BEATS + 1; /
pipeline-credit-reset.expect := output buffer overflow

pipeline-credit-leak.model := pipeline
pipeline-credit-leak.edit := s/^  elsif !(rd_req \& completes_beat) \& leaving then/  elsif !rd_req \& leaving then/
pipeline-credit-leak.flags := --threads 4
pipeline-credit-leak.expect := liveness property "prediction beats keep flowing" violated

model-faults: $(MURPHI_FAULTS:%=$(MURPHI_BUILD)/faults/%.log)

$(MURPHI_BUILD)/faults/%.log: $(MURPHI_SOURCE)/slots.m $(MURPHI_SOURCE)/pipeline.m | $(MURPHI_TOOL)
	@mkdir -p $(@D)
	@rm -f $@
	@sed -e '$($*.edit)' $(MURPHI_SOURCE)/$($*.model).m > $(@D)/$*.m
	@if cmp -s $(MURPHI_SOURCE)/$($*.model).m $(@D)/$*.m; then \
	  echo "$*: the edit does not apply"; exit 1; \
	fi
	@rumur -q $(RUMUR_FLAGS) --threads 1 $($*.flags) --output $(@D)/$*.c $(@D)/$*.m
	@$(MURPHI_CC) -o $(@D)/$* $(@D)/$*.c -lpthread
	@timeout $(MURPHI_TIMEOUT) $(@D)/$* > $(@D)/$*.run 2>&1; status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "$*: expected an error, verifier exited with $$status"; exit 1; \
	fi; \
	if ! grep -F -q '$($*.expect)' $(@D)/$*.run; then \
	  grep -A 2 'error trace\|violated' $(@D)/$*.run; \
	  echo "$*: expected \"$($*.expect)\""; exit 1; \
	fi; \
	mv $(@D)/$*.run $@; \
	echo '$*: caught: $($*.expect)'
