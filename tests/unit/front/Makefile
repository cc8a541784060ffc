# Front-end unit tests

ROOT := ../../..
BUILD ?= $(ROOT)/build/rtl-front
VERILATOR ?= verilator
PYTHON ?= python3
THREADS ?= 2

# Testbench-only waiver: $random is truncated into narrow stimulus registers
TB_FLAGS := --binary --timing -Wno-WIDTHTRUNC -j $(THREADS)

MACROS := $(ROOT)/sim/macros/fakeregfile_32x46.v $(ROOT)/sim/macros/fakeregfile_64x64.v
CELLS := $(ROOT)/sim/cells/ICGx1_ASAP7_75t_R.v

.PHONY: all macro

all: macro

macro:
	$(VERILATOR) $(TB_FLAGS) --top-module macro_tb -Mdir $(BUILD)/macro \
	  macro_tb.v $(MACROS) $(CELLS) $(ROOT)/rtl/clock_gate.v
	$(BUILD)/macro/Vmacro_tb
