# Bit-exact model, its unit tests and the standard case folders

MODEL_BUILD := $(BUILD)/model
MODEL_CASES := $(BUILD)/cases
MODEL_CXX := g++
MODEL_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -Werror -MMD -MP -Imodel

MODEL_LIBRARY_SOURCES := $(filter-out model/calo_model.cpp,$(wildcard model/*.cpp))
MODEL_LIBRARY_OBJECTS := $(patsubst model/%.cpp,$(MODEL_BUILD)/%.o,$(MODEL_LIBRARY_SOURCES))
MODEL_TEST_SOURCES := $(wildcard model/tests/*.cpp)
MODEL_TEST_OBJECTS := $(patsubst model/tests/%.cpp,$(MODEL_BUILD)/tests/%.o,$(MODEL_TEST_SOURCES))
MODEL_LIBRARY := $(MODEL_BUILD)/libcalo_model.a
MODEL_BIN := $(MODEL_BUILD)/calo_model
MODEL_TEST_BIN := $(MODEL_BUILD)/calo_model_tests
MODEL_GEOMETRY := $(wildcard tests/cases/geometry/*.hex)
MODEL_GEOMETRY_BAD := $(wildcard tests/cases/geometry_bad/*.hex)

.PHONY: refmodel model-test model-cases model-commit-cases model-mutants

refmodel: $(MODEL_BIN) $(MODEL_TEST_BIN)

# compile and link
$(MODEL_BUILD)/%.o: model/%.cpp
	@mkdir -p $(@D)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -c $< -o $@

$(MODEL_BUILD)/tests/%.o: model/tests/%.cpp
	@mkdir -p $(@D)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -c $< -o $@

$(MODEL_LIBRARY): $(MODEL_LIBRARY_OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(MODEL_BIN): $(MODEL_BUILD)/calo_model.o $(MODEL_LIBRARY)
	$(MODEL_CXX) -o $@ $^

$(MODEL_TEST_BIN): $(MODEL_TEST_OBJECTS) $(MODEL_LIBRARY)
	$(MODEL_CXX) -o $@ $^

-include $(MODEL_LIBRARY_OBJECTS:.o=.d) $(MODEL_BUILD)/calo_model.d $(MODEL_TEST_OBJECTS:.o=.d)

# standard cases, the small ones are also committed under tests/cases/model
MODEL_CASE_smoke := --events 20 --seed 1 --duplicates 1
MODEL_CASE_full := --events 2000 --seed 2 --heavy --duplicates 1 --electron random
MODEL_CASE_badcrc := --events 12 --seed 3 --bad-crc 2:0 --bad-crc 5:13 --bad-crc 6:7 --bad-crc 6:8 --bad-marker 9:21 \
	--bad-order 3:4 --repeat-address 4:11 --bad-order 11:0 --bad-order 6:7 --repeat-address 9:10
MODEL_CASE_falselock := --events 12 --seed 4 --false-lock 5
MODEL_CASE_badtable := --events 12 --seed 5 --geometry tests/cases/geometry_bad \
	--plant 3:170:200 --plant 3:203:200
MODEL_CASE_isolated := --events 4 --isolated-shower
MODEL_SMALL_CASES := smoke badcrc falselock badtable isolated
MODEL_ALL_CASES := smoke full badcrc falselock badtable isolated

# layers that the cell rules must reject in a case, zero unless given
MODEL_REJECTED_badcrc := 3
model_rejected = $(or $(MODEL_REJECTED_$(1)),0)

# A failed check removes the folder, so that the next run does not take the
# case as made.
$(MODEL_CASES)/%/frames.hex: $(MODEL_BIN) $(MODEL_GEOMETRY) $(MODEL_GEOMETRY_BAD) mk/model.mk
	rm -rf $(@D)
	$(MODEL_BIN) generate --out $(@D) $(MODEL_CASE_$*) && \
	$(MODEL_BIN) run $(@D) > $(@D).run && cat $(@D).run && \
	grep -q ", $(call model_rejected,$*) rejected by the cell rules," $(@D).run && \
	python3 model/tests/crosscheck.py $(@D) || { rm -rf $(@D); echo "model case $* failed"; exit 1; }

model-cases: $(foreach name,$(MODEL_ALL_CASES),$(MODEL_CASES)/$(name)/frames.hex)

model-commit-cases: $(MODEL_BIN)
	$(foreach name,$(MODEL_SMALL_CASES),rm -rf tests/cases/model/$(name) && \
		$(MODEL_BIN) generate --out tests/cases/model/$(name) $(MODEL_CASE_$(name)) &&) true

# unit tests, then the tables and committed cases against their generators and
# against the second implementation in Python
model-test: $(MODEL_BIN) $(MODEL_TEST_BIN)
	$(MODEL_TEST_BIN)
	rm -rf $(MODEL_BUILD)/regenerated
	python3 tools/geometry.py --out $(MODEL_BUILD)/regenerated/geometry --bad $(MODEL_BUILD)/regenerated/geometry_bad
	diff -r tests/cases/geometry $(MODEL_BUILD)/regenerated/geometry
	diff -r tests/cases/geometry_bad $(MODEL_BUILD)/regenerated/geometry_bad
	$(MODEL_BIN) check-geometry tests/cases/geometry
	! $(MODEL_BIN) check-geometry tests/cases/geometry_bad > $(MODEL_BUILD)/regenerated/bad_table.txt
	grep -q "cell 203 direction 1 is 170" $(MODEL_BUILD)/regenerated/bad_table.txt
	$(MODEL_BIN) deserialize tests/cases/model/smoke/outpairs.hex $(MODEL_BUILD)/regenerated/deserialized.hex
	grep -v "^//" tests/cases/model/smoke/frames.hex | diff - $(MODEL_BUILD)/regenerated/deserialized.hex
	$(foreach name,$(MODEL_SMALL_CASES),$(MODEL_BIN) run tests/cases/model/$(name) > $(MODEL_BUILD)/regenerated/$(name).run && \
		cat $(MODEL_BUILD)/regenerated/$(name).run && \
		grep -q ", $(call model_rejected,$(name)) rejected by the cell rules," $(MODEL_BUILD)/regenerated/$(name).run && \
		python3 model/tests/crosscheck.py tests/cases/model/$(name) && \
		$(MODEL_BIN) generate --out $(MODEL_BUILD)/regenerated/$(name) $(MODEL_CASE_$(name)) && \
		diff -r tests/cases/model/$(name) $(MODEL_BUILD)/regenerated/$(name) &&) true

# planted faults in copies of the model, each must be caught
model-mutants: $(MODEL_BIN)
	model/tests/mutants.sh $(MODEL_BUILD)
