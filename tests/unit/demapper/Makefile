ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/demap/unit_demapper
RTL := $(ROOT)/rtl/lane/det_demapper.sv $(ROOT)/rtl/lane/det_demap_llr.sv
VECTORS := 200000

.PHONY: all clean

all: $(BUILD)/sim $(BUILD)/vectors.hex
	cd $(ROOT) && $(BUILD)/sim +vectors=$(BUILD)/vectors.hex +stalls=0 | tee $(BUILD)/free.log | grep -q "^BENCH PASS"
	cd $(ROOT) && $(BUILD)/sim +vectors=$(BUILD)/vectors.hex +stalls=1 +seed=3 | tee $(BUILD)/stalls.log | grep -q "^BENCH PASS"
	cd $(ROOT) && $(BUILD)/sim +vectors=$(BUILD)/vectors.hex +stalls=0 +reset_at=777 | tee $(BUILD)/reset_free.log | grep -q "^BENCH PASS"
	cd $(ROOT) && $(BUILD)/sim +vectors=$(BUILD)/vectors.hex +stalls=1 +seed=5 +reset_at=5003 | tee $(BUILD)/reset_stalls.log | grep -q "^BENCH PASS"
	@grep -h "^vectors" $(BUILD)/*.log

$(BUILD)/vectors.hex: vectors.py $(ROOT)/model/demapper.py
	mkdir -p $(BUILD)
	python3 vectors.py $@ $(VECTORS)

$(BUILD)/sim: det_demapper_tb.sv $(RTL)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal --top-module det_demapper_tb \
		det_demapper_tb.sv $(RTL) --Mdir $(BUILD)/obj -o $(BUILD)/sim > $(BUILD)/build.log

clean:
	rm -rf $(BUILD)
