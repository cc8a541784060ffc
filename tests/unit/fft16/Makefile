# FFT unit tests

ROOT := ../../..
BUILD ?= $(ROOT)/build/rtl-fft16
VERILATOR ?= verilator
PYTHON ?= python3
THREADS ?= 2
SEED ?= 1

# Power up with random register contents so that no result leans on an unreset register
TB_FLAGS := --binary --timing -j $(THREADS) --x-assign unique --x-initial unique

RTL := $(addprefix $(ROOT)/rtl/,fft16.v fft16_position.v fft16_butterfly.v fft16_rotator.v \
  fft16_twiddle.v fft16_multiplier.v clock_gate.v)
CELLS := $(ROOT)/sim/cells/ICGx1_ASAP7_75t_R.v

.PHONY: all lint fft16 late-read early-read

all: lint fft16 late-read early-read

lint:
	$(VERILATOR) --lint-only -Wall --top-module fft16 $(RTL) $(CELLS)

# Build the bench for one READ_DELAY
define bench
	mkdir -p $(BUILD)/delay$(1)
	$(VERILATOR) $(TB_FLAGS) -GREAD_DELAY=$(1) --top-module fft16_tb -Mdir $(BUILD)/delay$(1) \
	  fft16_tb.v $(RTL) $(CELLS) > $(BUILD)/delay$(1)/build.log
endef

fft16:
	$(call bench,22)
	$(PYTHON) fft16_test.py --binary $(BUILD)/delay22/Vfft16_tb --build $(BUILD)/delay22 \
	  --read-delay 22 --seed $(SEED)

late-read:
	$(call bench,32)
	$(PYTHON) fft16_test.py --binary $(BUILD)/delay32/Vfft16_tb --build $(BUILD)/delay32 \
	  --read-delay 32 --seed $(SEED) gaps reset

# A read one cycle early meets the write of branch 8 on odd frames, so the
# checks must fail
early-read:
	$(call bench,21)
	$(PYTHON) fft16_test.py --binary $(BUILD)/delay21/Vfft16_tb --build $(BUILD)/delay21 \
	  --read-delay 21 --seed $(SEED) --expect-failure back_to_back gaps
