# ----------------------------------------------------------------------
# Makefile: transform unit test
# ----------------------------------------------------------------------

ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/fft/unit
RTL     ?= $(ROOT)/rtl
SEED    ?= 1
STALL   ?= 30

KIT     := $(BUILD)/kit/asap7_seq_lvt.v
SOURCES := $(RTL)/ddce_clock_gate.sv \
           $(RTL)/ddce_fft_delay.sv \
           $(RTL)/ddce_fft_bf2i.sv \
           $(RTL)/ddce_fft_bf2ii.sv \
           $(RTL)/ddce_fft_twiddle.sv \
           $(RTL)/ddce_fft_cmul.sv \
           $(RTL)/ddce_fft64.sv
BENCH   := tb_ddce_fft64.sv
BINARY  := $(BUILD)/obj/Vtb_ddce_fft64
VECTORS := $(BUILD)/vectors-$(SEED)

.PHONY: run clean

run: $(BINARY) $(VECTORS)/sizes.hex
	$(BINARY) +vectors=$(VECTORS) +stall=$(STALL) +verilator+seed+$(SEED)

$(KIT):
	$(ROOT)/scripts/kit_sim_models.sh $(BUILD)/kit

$(BINARY): $(KIT) $(SOURCES) $(BENCH)
	verilator --binary --timing -j 4 -Wno-SPECIFYIGN \
	  --top-module tb_ddce_fft64 -Mdir $(BUILD)/obj $(KIT) $(SOURCES) $(BENCH)

$(VECTORS)/sizes.hex: make_vectors.py $(ROOT)/model/ddce_model.py
	python3 make_vectors.py $(VECTORS) --seed $(SEED)

clean:
	rm -rf $(BUILD)
