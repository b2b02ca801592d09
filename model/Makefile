# ============================================================================
# Makefile    Reference model self-check
# ============================================================================

ROOT  := $(abspath ..)
BUILD := $(ROOT)/build/model

SOURCES := $(ROOT)/rtl/nbic_pkg.sv \
           $(ROOT)/model/nbic_model_pkg.sv \
           $(ROOT)/model/nbic_model_check.sv

.PHONY: check clean

check: $(BUILD)/Vnbic_model_check
	$(BUILD)/Vnbic_model_check | tee $(BUILD)/check.log
	grep -q "MODEL PASS" $(BUILD)/check.log

$(BUILD)/Vnbic_model_check: $(SOURCES) $(ROOT)/rtl/nbic_sine_table.svh
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -O3 -I$(ROOT)/rtl $(SOURCES) \
	    --top-module nbic_model_check -Mdir $(BUILD)

clean:
	rm -rf $(BUILD)
