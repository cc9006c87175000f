# Protocol models

MODEL_DIR := model
MODEL_BUILD := $(abspath build/model)
MODEL_NAMES := ctx_port pipeline
MODEL_TIMEOUT := 300
MODEL_THREADS := 2
MODEL_CC := gcc -O2 -mcx16

# Each mutant is a model, one sed edit, and the property that must then fail.
MODEL_MUTANTS := no_pending_interlock no_held_pin no_tag_bypass no_link_bypass tail_bank_allocation

mutant_model_no_pending_interlock := ctx_port
mutant_sed_no_pending_interlock := s/ways\[w\]\.refs = 0 \& ways\[w\]\.pending = 0\)/ways[w].refs = 0)/
mutant_expect_no_pending_interlock := pending descriptors keep their way resident

mutant_model_no_held_pin := ctx_port
mutant_sed_no_held_pin := s/\& \(ways\[w\]\.held \| unpinned_count\(\) > 1\);/;/;s/^  unpinned_count\(\) > 0;/  true;/
mutant_expect_no_held_pin := deadlock

mutant_model_no_tag_bypass := pipeline
mutant_sed_no_tag_bypass := s/if start_tag_write\.valid then tags\[start_tag_write\.way\] := start_tag_write\.ctx; end;//
mutant_expect_no_tag_bypass := a context lives in at most one way

mutant_model_no_link_bypass := pipeline
mutant_sed_no_link_bypass := s/if d2_links \& d2_tail = c1\.index then/if false then/
mutant_expect_no_link_bypass := pending lists follow dispatch order

mutant_model_tail_bank_allocation := pipeline
mutant_sed_tail_bank_allocation := s/elsif bank_of\(e\) != bank_of\(start_ways\[d1\.way\]\.tail\) then/elsif true then/
mutant_expect_tail_bank_allocation := two writes to one pending bank

.PHONY: model model-mutants

model:
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  mkdir -p $(MODEL_BUILD); \
	  echo "model $$name: generating checker"; \
	  if ! rumur --threads $(MODEL_THREADS) $(MODEL_DIR)/$$name.m --output $(MODEL_BUILD)/$$name.c \
	       > $(MODEL_BUILD)/$$name.rumur.log 2>&1; then \
	    echo "model $$name: FAIL (rumur, see $(MODEL_BUILD)/$$name.rumur.log)"; status=1; continue; \
	  fi; \
	  if ! $(MODEL_CC) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; then \
	    echo "model $$name: FAIL (compile)"; status=1; continue; \
	  fi; \
	  echo "model $$name: checking, time-out $(MODEL_TIMEOUT) s"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; rc=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$$name.log | sed -E 's/^[[:space:]]+//; s/\.$$//'); \
	  if [ $$rc -eq 124 ]; then \
	    echo "model $$name: FAIL (time-out after $(MODEL_TIMEOUT) s)"; status=1; \
	  elif [ $$rc -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name: PASS ($$summary, $$seconds s wall)"; \
	  else \
	    echo "model $$name: FAIL (exit $$rc, see $(MODEL_BUILD)/$$name.log)"; \
	    grep -A2 'error trace for the error' $(MODEL_BUILD)/$$name.log | sed -n 3p; \
	    grep 'not hit' $(MODEL_BUILD)/$$name.log; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Every mutant must fail on its own property, so the checks are seen to bite.
model-mutants:
	@status=0; \
	mkdir -p $(MODEL_BUILD)/mutants; \
	$(foreach m,$(MODEL_MUTANTS), \
	  name=$(m); model=$(mutant_model_$(m)); \
	  sed -E '$(mutant_sed_$(m))' $(MODEL_DIR)/$$model.m > $(MODEL_BUILD)/mutants/$$name.m; \
	  if cmp -s $(MODEL_DIR)/$$model.m $(MODEL_BUILD)/mutants/$$name.m; then \
	    echo "mutant $$name: FAIL (edit did not apply)"; status=1; \
	  elif ! rumur --threads $(MODEL_THREADS) $(MODEL_BUILD)/mutants/$$name.m \
	         --output $(MODEL_BUILD)/mutants/$$name.c > /dev/null 2>&1 \
	       || ! $(MODEL_CC) -o $(MODEL_BUILD)/mutants/$$name $(MODEL_BUILD)/mutants/$$name.c -lpthread; then \
	    echo "mutant $$name: FAIL (build)"; status=1; \
	  else \
	    echo "mutant $$name: checking $$model with one rule broken"; \
	    timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/mutants/$$name > $(MODEL_BUILD)/mutants/$$name.log 2>&1; \
	    found=$$(grep -A2 'error trace for the error' $(MODEL_BUILD)/mutants/$$name.log | sed -n 3p); \
	    if echo "$$found" | grep -qF '$(mutant_expect_$(m))'; then \
	      echo "mutant $$name: PASS (caught:$$found)"; \
	    else \
	      echo "mutant $$name: FAIL (expected '$(mutant_expect_$(m))', got '$$found')"; status=1; \
	    fi; \
	  fi; ) \
	exit $$status
