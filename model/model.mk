# model checking of the fetch protocol and the fetch control pipeline

MODEL_BUILD := build/model
MODEL_RUMUR := rumur --deadlock-detection stuck --threads 4
MODEL_CC := cc -O2 -mcx16
MODEL_LIMIT := 300

# each line: model, constant turned false, property that must then fail
MODEL_VARIANTS := \
	fetch_protocol:CLEAR_SLOTS:present_slot_holds_its_line \
	fetch_protocol:KEEP_NEEDS_SLOT:running_wave_can_get_its_lines \
	fetch_protocol:DRAINED_CHANGE:stale_fill_written \
	fetch_pipeline:RECHECK_WRITE:present_slot_holds_its_line

.PHONY: model
model:
	mkdir -p $(MODEL_BUILD)
	set -e; for name in fetch_protocol fetch_pipeline; do \
	  $(MODEL_RUMUR) --output $(MODEL_BUILD)/$$name.c model/$$name.m; \
	  $(MODEL_CC) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  start=$$(date +%s); \
	  status=0; timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	  grep "states, " $(MODEL_BUILD)/$$name.log | sed "s/^[[:space:]]*/$$name: /"; \
	  echo "$$name: $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -eq 124 ]; then echo "$$name: ran past $(MODEL_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "$$name: failed, see $(MODEL_BUILD)/$$name.log"; exit 1; fi; \
	done
	set -e; for variant in $(MODEL_VARIANTS); do \
	  name=$${variant%%:*}; rest=$${variant#*:}; constant=$${rest%%:*}; property=$$(echo $${rest#*:} | tr _ " "); \
	  source=$(MODEL_BUILD)/$$name.$$constant.m; \
	  sed "s/^  $$constant: true;/  $$constant: false;/" model/$$name.m > $$source; \
	  grep -q "^  $$constant: false;" $$source; \
	  $(MODEL_RUMUR) --output $(MODEL_BUILD)/$$name.$$constant.c $$source; \
	  $(MODEL_CC) -o $(MODEL_BUILD)/$$name.$$constant $(MODEL_BUILD)/$$name.$$constant.c -lpthread; \
	  status=0; timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name.$$constant > $(MODEL_BUILD)/$$name.$$constant.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -q "$$property" $(MODEL_BUILD)/$$name.$$constant.log; then \
	    echo "$$name with $$constant false: expected \"$$property\" to fail"; exit 1; fi; \
	  echo "$$name with $$constant false: \"$$property\" fails as expected"; \
	done
