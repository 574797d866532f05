MODEL_BUILD := $(BUILD)/model
MODEL_CXX ?= g++
MODEL_CXXFLAGS ?= -O2 -g -std=c++20 -Wall -Wextra -Werror -pthread
MODEL_THREADS ?= 4

MODEL_LIB_SOURCES := model/fdk_fixed.cpp model/scan.cpp model/phantom.cpp model/reference.cpp
MODEL_LIB_OBJECTS := $(MODEL_LIB_SOURCES:model/%.cpp=$(MODEL_BUILD)/%.o)
MODEL_HEADERS := $(wildcard model/*.h)
MODEL_LIB := $(MODEL_BUILD)/libfdkmodel.a
MODEL_TOOLS := model_test fdk_vectors fdk_cases fdk_envelope fdk_ablation

.PHONY: model-lib model-test model-vectors

$(MODEL_BUILD)/%.o: model/%.cpp $(MODEL_HEADERS)
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -c -o $@ $<

$(MODEL_LIB): $(MODEL_LIB_OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(MODEL_TOOLS:%=$(MODEL_BUILD)/%): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.o $(MODEL_LIB)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -o $@ $< $(MODEL_LIB)

model-lib: $(MODEL_LIB)

model-test: $(MODEL_BUILD)/model_test
	$(MODEL_BUILD)/model_test

model-vectors: $(MODEL_BUILD)/fdk_vectors
	@mkdir -p $(MODEL_BUILD)/vectors
	$(MODEL_BUILD)/fdk_vectors column $(MODEL_BUILD)/vectors/column_math.hex 4096 1
	$(MODEL_BUILD)/fdk_vectors step tests/cases/smoke.cfg $(MODEL_BUILD)/vectors/smoke_step 3 2

CASE_CONFIGS := $(wildcard tests/cases/*.cfg)
CASE_NAMES := $(CASE_CONFIGS:tests/cases/%.cfg=%)

.PHONY: cases
cases: $(CASE_NAMES:%=$(BUILD)/cases/%/expect.memh)

$(BUILD)/cases/%/expect.memh: tests/cases/%.cfg $(MODEL_BUILD)/fdk_cases
	@mkdir -p $(BUILD)/cases
	$(MODEL_BUILD)/fdk_cases $< --out $(BUILD)/cases/$* --accuracy
