BUILD    ?= ../build/model
CXX      ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra -Wshadow -Wconversion -Wno-sign-conversion
CASES    ?= ../tests/cases/model

MODEL_DIR := $(abspath .)
OUT       := $(abspath $(BUILD))
LIB_SRC   := $(addprefix src/,crc.cpp frame.cpp link.cpp host.cpp adapter.cpp)
DPI_SRC   := dpi/hn_model_dpi.cpp
HEADERS   := $(wildcard src/*.h)
LIB_OBJ   := $(LIB_SRC:%.cpp=$(OUT)/obj/%.o)
DPI_OBJ   := $(DPI_SRC:%.cpp=$(OUT)/obj/%.o)

.PHONY: all test mutate dpi-check dpi-smoke print-dpi-sources print-dpi-lib clean

all: $(OUT)/libhnmodel.a $(OUT)/libhnmodel_dpi.a $(OUT)/hnmodel $(OUT)/hnmodel_test

# OBJECTS AND ARCHIVES
$(OUT)/obj/%.o: %.cpp $(HEADERS)
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(OUT)/libhnmodel.a: $(LIB_OBJ)
	rm -f $@
	ar rcs $@ $^

$(OUT)/libhnmodel_dpi.a: $(LIB_OBJ) $(DPI_OBJ)
	rm -f $@
	ar rcs $@ $^

# PROGRAMS
$(OUT)/hnmodel: tool/hnmodel.cpp $(OUT)/libhnmodel.a $(HEADERS)
	$(CXX) $(CXXFLAGS) -Isrc $< $(OUT)/libhnmodel.a -o $@

$(OUT)/hnmodel_test: test/hnmodel_test.cpp $(OUT)/libhnmodel.a $(OUT)/libhnmodel_dpi.a $(HEADERS)
	$(CXX) $(CXXFLAGS) -Isrc $< $(OUT)/libhnmodel_dpi.a -o $@

# TESTS
# The mutation run goes first, so the last line printed is the plain run's count.
test: $(OUT)/hnmodel_test $(OUT)/hnmodel dpi-check dpi-smoke
	$(OUT)/hnmodel_test --mutate $(CASES)
	$(OUT)/hnmodel_test $(CASES)

mutate: $(OUT)/hnmodel_test
	$(OUT)/hnmodel_test --mutate $(CASES)

# The wrapper is compiled against the prototypes that Verilator derives from
# the imports, so a signature that drifts from hn_model_dpi.svh fails here.
dpi-check:
	@mkdir -p $(OUT)/dpi-check
	printf 'module hn_dpi_check;\n`include "hn_model_dpi.svh"\nendmodule\n' > $(OUT)/dpi-check/hn_dpi_check.sv
	verilator --dpi-hdr-only --cc $(OUT)/dpi-check/hn_dpi_check.sv -Idpi --Mdir $(OUT)/dpi-check
	$(CXX) $(CXXFLAGS) -I$$(verilator --getenv VERILATOR_ROOT)/include/vltstd \
	  -include $(OUT)/dpi-check/Vhn_dpi_check__Dpi.h -c $(DPI_SRC) -o $(OUT)/dpi-check/hn_model_dpi.o

# a Verilator build against the archive, as the testbench links it
$(OUT)/dpi-smoke/hn_dpi_smoke: dpi/hn_dpi_smoke.sv dpi/hn_model_dpi.svh $(OUT)/libhnmodel_dpi.a
	rm -rf $(OUT)/dpi-smoke
	verilator --binary -Idpi dpi/hn_dpi_smoke.sv -LDFLAGS $(OUT)/libhnmodel_dpi.a \
	  --Mdir $(OUT)/dpi-smoke -o hn_dpi_smoke > $(OUT)/dpi-smoke.log 2>&1 || (tail -20 $(OUT)/dpi-smoke.log; false)

dpi-smoke: $(OUT)/dpi-smoke/hn_dpi_smoke
	$<

# FOR THE TESTBENCH
# Verilator takes either the archive (-LDFLAGS `make -s -C model print-dpi-lib`)
# or the sources (`make -s -C model print-dpi-sources` on its command line).
print-dpi-sources:
	@echo $(addprefix $(MODEL_DIR)/,$(LIB_SRC) $(DPI_SRC))

print-dpi-lib: $(OUT)/libhnmodel_dpi.a
	@echo $(OUT)/libhnmodel_dpi.a

clean:
	rm -rf $(OUT)
