# Murphi models of the descriptor queue, checked with rumur outside CI

BUILD ?= ../build/queue/model
THREADS ?= 4
LIMIT_S ?= 300
CFLAGS = -O2 -mcx16

MODELS = queue_msg queue_pipe

.PHONY: all faults clean $(MODELS)

all: $(MODELS)

$(BUILD):
	mkdir -p $(BUILD)

# Generate, compile and run one model. A missing "No error found.", a
# nonzero exit or a run past the time limit fails the target.
define check
	rumur --threads $(THREADS) --output $(BUILD)/$(1).c $(2)
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	start=$$(date +%s); \
	timeout $(LIMIT_S) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; \
	status=$$?; \
	end=$$(date +%s); \
	states=$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $(BUILD)/$(1).log | tail -1); \
	echo "$(1): exit $$status, $$states, $$((end - start)) s"; \
	test $$status -eq 0 && grep -q 'No error found.' $(BUILD)/$(1).log
endef

$(MODELS): %: %.m | $(BUILD)
	$(call check,$@,$<)

# Seeded faults from faults.txt: each edit must make its model report an
# error. The counterexample of each stays in $(BUILD)/faults/NAME.log.
faults: | $(BUILD)
	mkdir -p $(BUILD)/faults
	set -e; \
	grep -v '^#' faults.txt | while IFS='	' read -r model name edit; do \
	  sed -e "$$edit" $$model.m > $(BUILD)/faults/$$name.m; \
	  if cmp -s $$model.m $(BUILD)/faults/$$name.m; then echo "$$name: edit matched nothing"; exit 1; fi; \
	  rumur --threads $(THREADS) --output $(BUILD)/faults/$$name.c $(BUILD)/faults/$$name.m > /dev/null; \
	  $(CC) $(CFLAGS) -o $(BUILD)/faults/$$name $(BUILD)/faults/$$name.c -lpthread; \
	  status=0; \
	  timeout $(LIMIT_S) $(BUILD)/faults/$$name > $(BUILD)/faults/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ] || grep -q 'No error found.' $(BUILD)/faults/$$name.log; then echo "$$name: not caught"; exit 1; fi; \
	  reason=$$(grep -m1 -E 'failed|Assertion|undefined|out of range|deadlock' $(BUILD)/faults/$$name.log | sed 's/^[[:space:]]*//'); \
	  if [ -z "$$reason" ]; then echo "$$name: no error reported"; exit 1; fi; \
	  echo "$$name: caught: $$reason"; \
	done

clean:
	rm -rf $(BUILD)
