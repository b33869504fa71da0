# Reference model library and case runner

BUILD_DIR ?= $(abspath ../build/ref)
CXX ?= g++
CXXFLAGS ?= -O2 -std=c++17 -Wall -Wextra -Werror
IVERILOG ?= iverilog
VVP ?= vvp

LIB_SOURCES := model.cpp link_format.cpp
LIB_OBJECTS := $(LIB_SOURCES:%.cpp=$(BUILD_DIR)/%.o)

.PHONY: all check clean

all: $(BUILD_DIR)/libref.a $(BUILD_DIR)/oxted_ref

$(BUILD_DIR)/%.o: %.cpp oxted_ref.h
	@mkdir -p $(BUILD_DIR)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(BUILD_DIR)/libref.a: $(LIB_OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(BUILD_DIR)/oxted_ref: $(BUILD_DIR)/case_runner.o $(BUILD_DIR)/libref.a
	$(CXX) $(CXXFLAGS) $^ -o $@

$(BUILD_DIR)/crc_compare: $(BUILD_DIR)/crc_compare.o $(BUILD_DIR)/libref.a
	$(CXX) $(CXXFLAGS) $^ -o $@

$(BUILD_DIR)/crc_vectors.vvp: crc_vectors.v ../rtl/common/crc_lib.vh
	@mkdir -p $(BUILD_DIR)
	$(IVERILOG) -g2005 -I../rtl/common -o $@ crc_vectors.v

# Compare the CRCs of the RTL functions and the model
check: $(BUILD_DIR)/crc_compare $(BUILD_DIR)/crc_vectors.vvp
	@echo "ref: CRC vectors, RTL against model"
	$(VVP) -n $(BUILD_DIR)/crc_vectors.vvp > $(BUILD_DIR)/crc_vectors.txt
	$(BUILD_DIR)/crc_compare < $(BUILD_DIR)/crc_vectors.txt

clean:
	rm -rf $(BUILD_DIR)
