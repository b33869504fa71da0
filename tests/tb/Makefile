# Top-level testbench build

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/tb
COVERAGE ?= 0
JOBS ?= 3

RTL := $(shell find $(ROOT)/rtl -name '*.v' | sort)
INCLUDES := $(addprefix -I,$(sort $(dir $(RTL)) $(ROOT)/rtl/common/))
TB := $(ROOT)/tests/tb/tb_phy.sv $(ROOT)/tests/tb/tb_top.sv
HARNESS := $(ROOT)/tests/tb/harness.cpp $(wildcard $(ROOT)/tests/tb/fabric*.cpp)
LIBREF ?= $(BUILD)/ref/libref.a

# PAUSE, statistics, MDIO, reservation and link event parts, of which tb_top
# and harness.cpp include all but the MDIO PHY
TB += $(ROOT)/tests/tb/tb_mdio_phy.sv
TB_PARTS := $(ROOT)/tests/tb/tb_mgmt.svh $(ROOT)/tests/tb/mgmt.cpp \
    $(ROOT)/tests/tb/tb_reserve.svh $(ROOT)/tests/tb/reserve.cpp \
    $(ROOT)/tests/tb/tb_receive.svh $(ROOT)/tests/tb/receive.cpp \
    $(ROOT)/tests/tb/tb_link_events.svh

ifeq ($(COVERAGE),1)
OBJ := $(BUILD)/obj_cov
COVERAGE_FLAGS := --coverage-line
else
OBJ := $(BUILD)/obj
COVERAGE_FLAGS :=
endif

VERILATOR_FLAGS := --binary --timing -j $(JOBS) --top-module tb_top \
    $(INCLUDES) -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps \
    -CFLAGS "-O2 -std=c++17 -I$(ROOT)/ref -I$(ROOT)/tests/tb" -LDFLAGS "$(LIBREF)" \
    --MAKEFLAGS OPT_FAST=-O2 $(COVERAGE_FLAGS)
VERILATOR_FLAGS += -I$(ROOT)/tests/tb

.PHONY: all clean

all: $(OBJ)/tb_top

$(OBJ)/tb_top: $(RTL) $(shell find $(ROOT)/rtl -name '*.vh') $(TB) $(HARNESS) $(ROOT)/tests/tb/fabric.h $(LIBREF) $(ROOT)/ref/oxted_ref.h
	@mkdir -p $(OBJ)
	verilator $(VERILATOR_FLAGS) --Mdir $(OBJ) -o tb_top $(TB) $(RTL) $(HARNESS)

$(OBJ)/tb_top: $(TB_PARTS)

clean:
	rm -rf $(BUILD)/obj $(BUILD)/obj_cov
