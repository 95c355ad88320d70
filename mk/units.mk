# Unit testbenches of the trigger path: clusterer, sorter, cone linker, finalize

UNITS_BUILD := $(BUILD)/units
UNITS_CASES := $(UNITS_BUILD)/cases
UNITS_CI_EVENTS := 300
UNITS_LONG_EVENTS := 3000
UNITS_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH -Wno-lint -Wno-style

.PHONY: unit-cluster unit-sort unit-link unit-final unit-cluster-long unit-sort-long unit-link-long \
	unit-final-long unit-plants units units-long

# directed cases, from the model library
$(UNITS_BUILD)/make_units: tests/cases/units/make_units.cpp $(MODEL_LIBRARY) model/calo.h
	@mkdir -p $(@D)
	$(MODEL_CXX) -std=c++17 -O2 -Wall -Wextra -Werror -Imodel -o $@ $< $(MODEL_LIBRARY)

$(UNITS_CASES)/done: $(UNITS_BUILD)/make_units $(MODEL_GEOMETRY) $(MODEL_GEOMETRY_BAD)
	rm -rf $(UNITS_CASES)
	$< $(UNITS_CASES)
	touch $@

# ordinary events for the long runs, next to the heavy ones of the full case,
# with a few layers whose cells break the order or address rule, one of them
# also with a bad CRC
$(UNITS_BUILD)/long/config.txt: $(MODEL_BIN) $(MODEL_GEOMETRY)
	rm -rf $(@D)
	$(MODEL_BIN) generate --out $(@D) --events $(UNITS_LONG_EVENTS) --seed 31 --duplicates 2 \
		--bad-order 100:2 --repeat-address 200:9 --bad-order 1500:13 --repeat-address 2999:0 \
		--bad-order 2001:5 --bad-crc 2001:5

UNITS_MODEL_CASES := smoke badcrc badtable falselock full
UNITS_MODEL_FILES := $(foreach name,$(UNITS_MODEL_CASES),$(MODEL_CASES)/$(name)/frames.hex)
UNITS_INPUTS := $(UNITS_CASES)/done $(UNITS_MODEL_FILES)
UNITS_LONG_INPUTS := $(UNITS_INPUTS) $(UNITS_BUILD)/long/config.txt

# case lists, directed first
UNITS_MODEL_LIST := $(MODEL_CASES)/smoke:$(MODEL_CASES)/badcrc:$(MODEL_CASES)/badtable:$(MODEL_CASES)/falselock:$(MODEL_CASES)/full
UNITS_CELL_LIST := $(UNITS_CASES)/cluster_directed:$(UNITS_CASES)/cluster_badtable:$(UNITS_MODEL_LIST)
UNITS_SPACE := $(subst ,, )
UNITS_RECORD_LIST := $(subst $(UNITS_SPACE),:,$(strip $(foreach name,link_trap link_shower link_ties link_threshold \
	link_threshold_max link_radius_zero link_radius_max link_random_r40 link_random_r300 final_directed,\
	$(UNITS_CASES)/$(name))))
UNITS_ALL_LIST := $(UNITS_CELL_LIST):$(UNITS_RECORD_LIST)

# simulators, one per unit and size
UNITS_TB_cluster := unit_cluster_tb
UNITS_TB_sort := unit_sort_tb
UNITS_TB_link := unit_link_tb
UNITS_TB_final := unit_final_tb

define UNITS_SIMULATOR
$(UNITS_BUILD)/$(1)-$(2)/simulate: tests/tb/unit_$(1)_tb.sv $(wildcard rtl/$(1)/*.v)
	rm -rf $$(@D)
	$(UNITS_VERILATOR) -GMAX_EVENTS=$(3) --top-module unit_$(1)_tb -Mdir $$(@D) -o simulate \
		tests/tb/unit_$(1)_tb.sv $(wildcard rtl/$(1)/*.v) > $$(@D).build.log 2>&1 || \
		(tail -n 30 $$(@D).build.log; exit 1)
endef
$(foreach unit,cluster sort link final,$(eval $(call UNITS_SIMULATOR,$(unit),ci,2000)))
$(foreach unit,cluster sort link final,$(eval $(call UNITS_SIMULATOR,$(unit),long,$(UNITS_LONG_EVENTS))))

# A run passes only when the simulator exits 0 and its last line says so.
UNITS_RUN = $(UNITS_BUILD)/$(1)/simulate +verilator+quiet +cases=$(2) $(3) > $(UNITS_BUILD)/$(1).log \
	2> $(UNITS_BUILD)/$(1).err; status=$$?; grep '^FAIL' $(UNITS_BUILD)/$(1).log | head -n 10; \
	cat $(UNITS_BUILD)/$(1).err; grep -v '^FAIL' $(UNITS_BUILD)/$(1).log | tail -n 12; \
	test $$status -eq 0 && tail -n 1 $(UNITS_BUILD)/$(1).log | grep -q '^[0-9]* passed, 0 failed$$'

# schedules in turn, then the receiver's own schedule alone
unit-cluster: $(UNITS_BUILD)/cluster-ci/simulate $(UNITS_INPUTS)
	@$(call UNITS_RUN,cluster-ci,$(UNITS_CELL_LIST),+events=$(UNITS_CI_EVENTS))
	@$(call UNITS_RUN,cluster-ci,$(UNITS_CELL_LIST),+events=$(UNITS_CI_EVENTS) +schedule=0)

unit-sort: $(UNITS_BUILD)/sort-ci/simulate $(UNITS_INPUTS)
	@$(call UNITS_RUN,sort-ci,$(UNITS_CELL_LIST),+events=$(UNITS_CI_EVENTS))

unit-link: $(UNITS_BUILD)/link-ci/simulate $(UNITS_INPUTS)
	@$(call UNITS_RUN,link-ci,$(UNITS_ALL_LIST),+events=$(UNITS_CI_EVENTS))

unit-final: $(UNITS_BUILD)/final-ci/simulate $(UNITS_INPUTS)
	@$(call UNITS_RUN,final-ci,$(UNITS_ALL_LIST),+events=$(UNITS_CI_EVENTS))

unit-cluster-long: $(UNITS_BUILD)/cluster-long/simulate $(UNITS_LONG_INPUTS)
	@$(call UNITS_RUN,cluster-long,$(UNITS_CELL_LIST):$(UNITS_BUILD)/long,)

unit-sort-long: $(UNITS_BUILD)/sort-long/simulate $(UNITS_LONG_INPUTS)
	@$(call UNITS_RUN,sort-long,$(UNITS_CELL_LIST):$(UNITS_BUILD)/long,)

unit-link-long: $(UNITS_BUILD)/link-long/simulate $(UNITS_LONG_INPUTS)
	@$(call UNITS_RUN,link-long,$(UNITS_ALL_LIST):$(UNITS_BUILD)/long,)

unit-final-long: $(UNITS_BUILD)/final-long/simulate $(UNITS_LONG_INPUTS)
	@$(call UNITS_RUN,final-long,$(UNITS_ALL_LIST):$(UNITS_BUILD)/long,)

units: unit-cluster unit-sort unit-link unit-final
units-long: unit-cluster-long unit-sort-long unit-link-long unit-final-long

# Planted faults. Each row is: unit, directed case, planted file and line and
# bit (or a +plant option), and the check that must report the failure.
UNITS_PLANTS := \
	cluster,cluster_directed,clusters.hex:1:0,2D_record_by_rank \
	cluster,cluster_directed,clusters.hex:1:121,rank_energy \
	cluster,cluster_directed,clusters.hex:0:0,cluster_count_and_layer_sum \
	cluster,cluster_directed,+plant=table,table_check_flag \
	cluster,cluster_directed,+plant=strobe,table_check_done_strobe \
	cluster,cluster_directed,+plant=unused,rank_energy_past_the_count_is_zero \
	cluster,cluster_directed,+plant=latency,fixed_latency \
	cluster,cluster_directed,+plant=done,one_list_per_event \
	cluster,cluster_directed,+plant=reject,reject_flag \
	cluster,cluster_directed,sorted.hex:0:46,case_flag_follows_the_cell_rule \
	cluster,cluster_directed,sorted.hex:0:46,flagged_or_rejected_layer_is_empty \
	cluster,cluster_directed,sorted.hex:260:46,reject_flag \
	sort,cluster_directed,sorted.hex:0:232,sorter_header \
	sort,cluster_directed,sorted.hex:1:0,sorted_record \
	sort,cluster_directed,+plant=written,every_position_below_the_count_written \
	sort,cluster_directed,+plant=place,linker,_half_and_cycle_of_each_write \
	sort,cluster_directed,+plant=latency,fixed_latency \
	sort,cluster_directed,+plant=commits,one_commit_per_event \
	link,link_trap,table3d.hex:3:0,3D_entry \
	link,link_trap,table3d.hex:1:0,3D_entry_held_to_the_next_event \
	link,link_trap,table3d.hex:0:0,entry_count,_unlinked_sum_and_count \
	link,link_trap,+plant=header,event_header \
	link,link_trap,+plant=latency,fixed_latency \
	link,link_trap,+plant=ready,one_table_per_event \
	link,link_trap,+plant=late,input_late_flag_clear \
	final,final_directed,words.hex:0:0,frame_word \
	final,final_directed,+plant=written,words_0_to_56_written_before_the_commit \
	final,final_directed,+plant=half,one_buffer_half_per_event,_alternating \
	final,final_directed,+plant=latency,fixed_latency \
	final,final_directed,+plant=commits,one_commit_per_event \
	final,final_directed,+plant=place,each_word_pair_written_once

unit-plants: $(foreach unit,cluster sort link final,$(UNITS_BUILD)/$(unit)-ci/simulate) $(UNITS_CASES)/done
	@caught=0; missed=0; \
	for row in $(UNITS_PLANTS); do \
		unit=$${row%%,*}; rest=$${row#*,}; case=$${rest%%,*}; rest=$${rest#*,}; \
		plant=$${rest%%,*}; check=$$(echo "$${rest#*,}" | tr _ ' '); \
		folder=$(UNITS_CASES)/$$case; option=; \
		if [ "$${plant#+}" = "$$plant" ]; then \
			folder=$(UNITS_BUILD)/plant/$$case; \
			python3 tests/cases/units/plant.py $(UNITS_CASES)/$$case $$folder \
				$$(echo $$plant | tr : ' ') > /dev/null || exit 1; \
		else option=$$plant; fi; \
		$(UNITS_BUILD)/$$unit-ci/simulate +verilator+quiet +cases=$$folder $$option > $(UNITS_BUILD)/plant.log 2>&1; status=$$?; \
		if [ $$status -ne 0 ] && grep -q "^$$check  *[0-9]* passed, [1-9][0-9]* failed" $(UNITS_BUILD)/plant.log; then \
			caught=$$((caught + 1)); echo "caught  $$unit $$plant: $$check"; \
		else \
			missed=$$((missed + 1)); echo "MISSED  $$unit $$plant: $$check"; \
		fi; \
	done; \
	echo "$$caught passed, $$missed failed"; test $$missed -eq 0
