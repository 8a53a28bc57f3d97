# hamble-cnn build and test

BUILD    ?= build
VARIANT  ?= S
SEED     ?= 1
PYTHON   ?= python3
YOSYS    ?= yosys
NEXTPNR  ?= nextpnr-ecp5
JOBS     ?= 4
comma    := ,

PRIMITIVES := EHXPLLL ODDRX1F IDDRX1F DELAYG DELAYF DCCA OFS1P3BX BB MULT18X18D
BLACKBOXES := $(foreach p,$(PRIMITIVES),--blackboxed-module $(p))

RTL_FILES  := $(shell sed -e 's/\#.*//' rtl/files.f)
SIM_MODELS := sim/ecp5/ecp5_models.sv

.PHONY: shell-compare test-equiv equiv-release release-equiv formal release shell-place synth-shell box-paths crossings full-S-spread full-S-aligned full-F-spread full-F-aligned sim-netlist coverage sim-top top-S-switch top-F-switch top-S-overrun top-F-overrun top-S-odd3 top-S-odd9 top-F-odd3 top-F-odd9 top-S-first_line top-F-first_line sim-top-all sim-top-full sim-top-full-dense full-S-dense full-F-dense engine-rates engine-rates-dense sim-engine top-selftest top-slice top-mem mutants region-check area-account synth-clocks ci test-model test-flow pinplan-check lint synth pack variants model pnr clean capture-pack top-port regbank

# Every CI job shares one pool of JOBS slots. Synthesis of S, the longest
# job, is listed first and the quick checks last, and each job's output is
# printed whole when it ends.
ci:
	$(MAKE) -j$(JOBS) --output-sync=target variants sim-top mutants sim-engine \
		pinplan-check test-model test-equiv test-flow synth-clocks lint formal capture-pack regbank

# model and flow scripts
test-model:
	$(PYTHON) -m pytest -q tests/model
	$(PYTHON) tests/model/mutants.py

# The equivalence tests take about two minutes, so they run as a job of
# their own and the planted faults checked by test-flow do not wait for them.
test-flow:
	$(PYTHON) -m pytest -q tests/flow --ignore=tests/flow/test_netlist_equivalence.py

test-equiv:
	$(PYTHON) -m pytest -q tests/flow/test_netlist_equivalence.py

pinplan-check:
	$(PYTHON) flow/pinplan.py --check

# lint both variants
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module hcnn_top -GVARIANT='"S"' rtl/ecp5/ecp5_stubs.sv $(RTL_FILES) rtl/engine/lint_waivers.vlt
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module hcnn_top -GVARIANT='"F"' rtl/ecp5/ecp5_stubs.sv $(RTL_FILES) rtl/engine/lint_waivers.vlt

# Synthesis. Each unit keeps its own hierarchy, so that ABC shares no LUT
# between units that the placer puts apart. Yosys does not map a kept module
# alike in two designs, so the shell is synthesized once, with variant S's
# engine region: F's netlist and the shell placement's netlist take that
# netlist and put F's region or the engine stand-in in place of S's
# (flow/compose_netlist.py). No variant parameter reaches the shell. The
# slices keep their hierarchy as well, because a linked pair's two ends sit in
# two boxes and the cells take their box from their names. The capture pacer
# keeps its own too: flattened, its cells took their names from the camera
# events they count and fell into the camera boxes.
UNITS := cam_port* burst_merge* burst_slice* hram_unit* mem_port_cdc* eng_if_cdc* scheduler* mem_window* \
	eth_unit* regbank* spi_slave* engine_copy* engine_region* desc_store* reset_ctl* cfg_copy* hram_reset* \
	capture_pacer*

# Two netlist passes rewrite every synthesized netlist. flow/dead_carry.py
# leaves each carry output that nothing reads unconnected, which keeps the
# camera boxes within 80 % of their LUTs, and flow/local_constants.py gives
# routed constant inputs local drivers, which raised clk_eng on the full
# device (Floorplan, section Netlist passes). make equiv-release proves both
# on every module of both variants.
NETLIST_PASSES := flow/dead_carry.py flow/local_constants.py flow/netlist_json.py

$(BUILD)/synth/S/hcnn.json: $(RTL_FILES) rtl/ecp5/ecp5_stubs.sv $(NETLIST_PASSES)
	mkdir -p $(dir $@)
	$(YOSYS) -q -l $(dir $@)synth.log -p "read_slang rtl/ecp5/ecp5_stubs.sv $(RTL_FILES) --top hcnn_top -G VARIANT=\"S\" $(BLACKBOXES) --best-effort-hierarchy; hierarchy -top hcnn_top; setattr -mod -set keep_hierarchy 1 $(UNITS); synth_ecp5 -nowidelut -top hcnn_top -json $(dir $@)yosys.json; tee -o $(dir $@)stat.txt stat -top hcnn_top"
	$(PYTHON) flow/dead_carry.py $(dir $@)yosys.json $(dir $@)carry.json > $(dir $@)carry.txt
	$(PYTHON) flow/local_constants.py $(dir $@)carry.json $@ > $(dir $@)constants.txt
	tail -qn1 $(dir $@)carry.txt $(dir $@)constants.txt
	$(PYTHON) flow/check_plls.py $@

# an engine region alone: F's, or the stand-in
$(BUILD)/synth/region/F.json: $(RTL_FILES) rtl/ecp5/ecp5_stubs.sv $(NETLIST_PASSES)
	mkdir -p $(dir $@)
	$(YOSYS) -q -l $(dir $@)F.log -p "read_slang rtl/ecp5/ecp5_stubs.sv $(RTL_FILES) --top engine_region -G VARIANT=\"F\" $(BLACKBOXES) --best-effort-hierarchy; hierarchy -top engine_region; setattr -mod -set keep_hierarchy 1 engine_copy*; synth_ecp5 -nowidelut -top engine_region -json $(dir $@)F_yosys.json; tee -o $(dir $@)F_stat.txt stat -top engine_region"
	$(PYTHON) flow/dead_carry.py $(dir $@)F_yosys.json $(dir $@)F_carry.json > $(dir $@)F_carry.txt
	$(PYTHON) flow/local_constants.py $(dir $@)F_carry.json $@ > $(dir $@)F_constants.txt
	tail -qn1 $(dir $@)F_carry.txt $(dir $@)F_constants.txt

$(BUILD)/synth/region/standin.json: flow/engine_standin.sv $(NETLIST_PASSES)
	mkdir -p $(dir $@)
	$(YOSYS) -q -l $(dir $@)standin.log -p "read_slang flow/engine_standin.sv --top engine_region; synth_ecp5 -nowidelut -top engine_region -json $(dir $@)standin_yosys.json"
	$(PYTHON) flow/dead_carry.py $(dir $@)standin_yosys.json $(dir $@)standin_carry.json > $(dir $@)standin_carry.txt
	$(PYTHON) flow/local_constants.py $(dir $@)standin_carry.json $@ > $(dir $@)standin_constants.txt

$(BUILD)/synth/F/hcnn.json: $(BUILD)/synth/S/hcnn.json $(BUILD)/synth/region/F.json flow/compose_netlist.py
	mkdir -p $(dir $@)
	$(PYTHON) flow/compose_netlist.py $< $(BUILD)/synth/region/F.json $@
	$(PYTHON) flow/check_plls.py $@

$(BUILD)/synth/shell/hcnn.json: $(BUILD)/synth/S/hcnn.json $(BUILD)/synth/region/standin.json flow/compose_netlist.py
	mkdir -p $(dir $@)
	$(PYTHON) flow/compose_netlist.py $< $(BUILD)/synth/region/standin.json $@

synth: $(BUILD)/synth/$(VARIANT)/hcnn.json

# Each shipped pass against its input on every design module of both
# variants' release netlists, the shell's modules once, outside CI. F's
# netlist before each pass is composed the way F's release netlist is. Each
# module's two sides are joined in one miter that ABC proves from the initial
# state. A read carry output opened in one port slice must fail first, so
# that a check that passes on anything is caught. A proof that fails, runs
# past EQUIV_LIMIT or cannot run fails the target.
EQUIV_JOBS   ?= 2
EQUIV_LIMIT  ?= 1800
EQUIV_OUT    := $(BUILD)/equiv/release
EQUIV_PLANT  := burst_slice$$hcnn_top.network.port_slice[0].slice
EQUIV_PAIRS  := --pair carry S $(BUILD)/synth/S/yosys.json $(BUILD)/synth/S/carry.json \
	--pair carry F $(EQUIV_OUT)/F_yosys.json $(EQUIV_OUT)/F_carry.json \
	--pair constants S $(BUILD)/synth/S/carry.json $(BUILD)/synth/S/hcnn.json \
	--pair constants F $(EQUIV_OUT)/F_carry.json $(BUILD)/synth/F/hcnn.json

equiv-release: $(BUILD)/synth/S/hcnn.json $(BUILD)/synth/F/hcnn.json
	mkdir -p $(EQUIV_OUT)
	rm -f $(EQUIV_OUT)/summary.tsv $(EQUIV_OUT)/planted/summary.tsv
	$(PYTHON) flow/compose_netlist.py $(BUILD)/synth/S/yosys.json $(BUILD)/synth/region/F_yosys.json \
		$(EQUIV_OUT)/F_yosys.json
	$(PYTHON) flow/compose_netlist.py $(BUILD)/synth/S/carry.json $(BUILD)/synth/region/F_carry.json \
		$(EQUIV_OUT)/F_carry.json
	if $(PYTHON) flow/equiv_release.py $(EQUIV_PAIRS) --plant '$(EQUIV_PLANT)' --out $(EQUIV_OUT)/planted \
		--limit $(EQUIV_LIMIT); then echo "equiv-release: the planted rewrite was proved equal"; exit 1; fi
	test "$$(cut -f4 $(EQUIV_OUT)/planted/summary.tsv | sort -u)" = failed
	$(PYTHON) flow/equiv_release.py $(EQUIV_PAIRS) --jobs $(EQUIV_JOBS) --limit $(EQUIV_LIMIT) --out $(EQUIV_OUT)

synth-shell: $(BUILD)/synth/shell/hcnn.json

# nets between region boxes: logic after the last flip-flop, or more than one
# LUT before the next, fails
box-paths: synth-shell
	$(PYTHON) flow/box_paths.py $(BUILD)/synth/shell/hcnn.json --limit

# the PLLs alone, for the clock check
synth-clocks:
	mkdir -p $(BUILD)/synth/clocks
	$(YOSYS) -q -p "read_slang rtl/ecp5/ecp5_stubs.sv rtl/ctl/clocks.sv --top clocks $(BLACKBOXES); synth_ecp5 -top clocks -json $(BUILD)/synth/clocks/clocks.json"
	$(PYTHON) flow/check_plls.py $(BUILD)/synth/clocks/clocks.json

pack: synth
	$(NEXTPNR) --85k --package CABGA381 --speed 8 --json $(BUILD)/synth/$(VARIANT)/hcnn.json \
		--lpf constraints/hamble_cnn.lpf --pack-only --log $(BUILD)/synth/$(VARIANT)/pack.log

# both variants side by side: synthesis, PLL check, packing, region boxes
variants:
	$(MAKE) -j2 $(BUILD)/synth/S/hcnn.json $(BUILD)/synth/region/F.json
	$(MAKE) -j2 variant-S variant-F

variant-%:
	$(MAKE) synth pack region-check VARIANT=$*

# region boxes: every region holds its sites, and a box one DSP column short
# fails, as do boxes that take the engines' hard blocks
region-check: synth
	HCNN_VARIANT=$(VARIANT) HCNN_REGION_CHECK_ONLY=1 $(NEXTPNR) --85k --package CABGA381 --speed 8 \
		--json $(BUILD)/synth/$(VARIANT)/hcnn.json --lpf constraints/hamble_cnn.lpf \
		--placer static --pre-place flow/regions.py > $(BUILD)/synth/$(VARIANT)/regions.log 2>&1 \
		|| { cat $(BUILD)/synth/$(VARIANT)/regions.log; exit 1; }
	grep "regions:" $(BUILD)/synth/$(VARIANT)/regions.log
	if HCNN_VARIANT=$(VARIANT) HCNN_REGION_CHECK_ONLY=1 HCNN_REGION_SHRINK=camera0 $(NEXTPNR) --85k \
		--package CABGA381 --speed 8 --json $(BUILD)/synth/$(VARIANT)/hcnn.json \
		--lpf constraints/hamble_cnn.lpf --placer static --pre-place flow/regions.py \
		> $(BUILD)/synth/$(VARIANT)/regions-short.log 2>&1; then \
		echo "region-check: a short box was not caught"; exit 1; fi
	grep "regions: FAIL: camera0 needs [0-9]* DSP sites and has" $(BUILD)/synth/$(VARIANT)/regions-short.log
	if HCNN_VARIANT=$(VARIANT) HCNN_REGION_CHECK_ONLY=1 HCNN_BOX_TABLE=tests/cases/floorplan/boxes_over_hard_block_rows.json \
		$(NEXTPNR) --85k --package CABGA381 --speed 8 --json $(BUILD)/synth/$(VARIANT)/hcnn.json \
		--lpf constraints/hamble_cnn.lpf --placer static --pre-place flow/regions.py \
		> $(BUILD)/synth/$(VARIANT)/regions-hard.log 2>&1; then \
		echo "region-check: boxes over the hard-block rows were not caught"; exit 1; fi
	grep "regions: FAIL: engine[0-9] needs .* sites outside the boxes" $(BUILD)/synth/$(VARIANT)/regions-hard.log
	grep -c "regions: FAIL: .* to spare" $(BUILD)/synth/$(VARIANT)/regions-hard.log

# LUT sites, flip-flops and control sets of every unit and sub-block after
# packing, against the Units table and the fill targets
area-account: synth
	$(PYTHON) flow/area_account.py --variant $(VARIANT) --netlist $(BUILD)/synth/$(VARIANT)/hcnn.json \
		--out $(BUILD)/area/$(VARIANT)

# engine region against the model, small cases of both variants, the CI
# cases with dense pairs, the streamed dense pair of 512 input channels, and
# two cases with one wrong expected byte that the bench must report. Every
# case but the rate runs also closes a port at the end of the last layer.
sim-engine:
	BUILD=$(BUILD) tb/engine/run.sh small S
	BUILD=$(BUILD) tb/engine/run.sh small F
	BUILD=$(BUILD) tb/engine/run.sh dense S
	BUILD=$(BUILD) tb/engine/run.sh dense F
	BUILD=$(BUILD) tb/engine/run.sh wide S
	BUILD=$(BUILD) tb/engine/run.sh wide F
	BUILD=$(BUILD) tb/engine/run.sh corrupt S
	BUILD=$(BUILD) tb/engine/run.sh wide-corrupt F

# Top level against the model: checker self-test, port slice, read-capture
# sweep and the CI scenarios of both variants, one with its reset placed in a
# write burst. Each run is a job of its own, listed longest first, and each
# variant's simulator is built once ahead of its runs.
TOP_RUNS_S := linkdrop errors reset_mem writes reset_cap-write_burst marker normal
TOP_RUNS_F := memdown irq c3 normal

sim-top: $(addprefix top-S-,$(TOP_RUNS_S)) $(addprefix top-F-,$(TOP_RUNS_F)) top-S-switch top-F-switch \
	top-S-overrun top-F-overrun top-slice top-mem top-selftest

$(addprefix top-S-,$(TOP_RUNS_S)) top-S-switch top-S-overrun: top-build-S

# Error and status scenarios in CI. saturate presets counters through the
# simulation-only hook that +counter_preset turns on.
ERROR_RUNS_S := skipped saturate window_busy

sim-top: $(addprefix top-S-,$(ERROR_RUNS_S)) top-port
$(addprefix top-S-,$(ERROR_RUNS_S)): top-build-S

top-S-saturate:
	tb/run_top.sh -v S -n saturate +counter_preset

$(addprefix top-F-,$(TOP_RUNS_F)) top-F-switch top-F-overrun: top-build-F

# dense pairs 1 and 2, then pair 2 sparse from a switch between frames
top-S-switch:
	tb/run_top.sh -v S -c tests/cases/ci_s_dense_0_1_2 -n switch +switch_case=tests/cases/ci_s_dense_0_1

top-F-switch:
	tb/run_top.sh -v F -c tests/cases/ci_f_dense_0_1_2 -n switch +switch_case=tests/cases/ci_f_dense_0_1

# the same dense pairs with camera frames shorter than the copy's frame
top-S-overrun:
	tb/run_top.sh -v S -c tests/cases/ci_s_dense_0_1_2 -n overrun +frame_us=120 +frames=4

top-F-overrun:
	tb/run_top.sh -v F -c tests/cases/ci_f_dense_0_1_2 -n overrun +frame_us=135 +frames=4

# Final maps whose last block holds 3 or 9 channels, with every device
# guarded outside the output maps, and frames whose first line starts one
# pixel clock after the VSYNC fall. Their cases have tiny frames, so the
# camera frame period is cut to 100 us, and the set-up's window transfers,
# which every other run checks, are left out.
SMALL_RUN := +frame_us=100 +spi_windows=0 +window_reads=0

sim-top: top-S-first_line top-F-first_line top-S-odd3 top-S-odd9 top-F-odd3 top-F-odd9
top-S-odd3 top-S-odd9 top-S-first_line: top-build-S
top-F-odd3 top-F-odd9 top-F-first_line: top-build-F

top-S-odd3:
	tb/run_top.sh -v S -c tests/cases/odd3_s -n bounds $(SMALL_RUN)

top-S-odd9:
	tb/run_top.sh -v S -c tests/cases/odd9_s -n bounds $(SMALL_RUN)

top-F-odd3:
	tb/run_top.sh -v F -c tests/cases/odd3_f -n bounds $(SMALL_RUN)

top-F-odd9:
	tb/run_top.sh -v F -c tests/cases/odd9_f -n bounds $(SMALL_RUN)

top-S-first_line:
	tb/run_top.sh -v S -c tests/cases/row0_s -n first_line $(SMALL_RUN)

top-F-first_line:
	tb/run_top.sh -v F -c tests/cases/row0_f -n first_line $(SMALL_RUN)

top-build-%:
	tb/run_top.sh -b -v $*

# HyperRAM 3 down from a final map read of camera 2. A down device is tried again only
# on its 100 ms timer, which takes over an hour of simulation, so CI brings it back with a
# clk_cap reset. sim-top-all waits for the try, in F after one failed try while down.
top-F-memdown:
	tb/run_top.sh -v F -n memdown +memdown_rejoin=reset

# top-VARIANT-SCENARIO, or top-VARIANT-SCENARIO-PLACE for a reset placed by +reset_land
top_run = $(subst -, ,$*)

top-%:
	tb/run_top.sh -v $(word 1,$(top_run)) -n $(word 2,$(top_run)) $(addprefix +reset_land=,$(word 3,$(top_run)))

top-selftest:
	tb/selftest/run_selftest.sh

top-slice:
	tb/mem/run_slice.sh

top-mem:
	tb/mem/run_mem.sh

top-port:
	tb/mem/run_port.sh
# every register written and read back, and a planted bank that must fail
regbank:
	tb/ctl/run_regbank.sh

# the built HyperRAM unit and the read-capture cells, packed and routed on
# the HyperRAM 0 pins
capture-pack:
	tests/cases/capture_pack/run.sh

# every scenario of both variants, outside CI
# Every run goes ahead when one fails, and the target fails at the end with
# the list, so that one listed miss does not hide the others.
RESET_LANDED := reset_mem reset_cap c1
ERROR_SCENARIOS := window_busy skipped row_limit

sim-top-all:
	failed=""; \
	for v in S F; do for s in normal stalls drift linkdrop nosync shortframe reset_mem reset_cap reset_eng \
		reset_eth reset_rxc reset_cam reset_ctl writes errors irq desc_limits c1 c6 r7 varlat marker \
		edge_mem edge_cap edge_eng edge_eth edge_rxc edge_cam edge_ctl lost startup_cap release_cap; do \
		tb/run_top.sh -v $$v -n $$s || failed="$$failed $$v:$$s"; done; \
		for s in $(RESET_LANDED); do for land in read_latency write_burst; do \
		tb/run_top.sh -v $$v -n $$s +reset_land=$$land || failed="$$failed $$v:$$s:$$land"; done; done; done; \
	tb/run_top.sh -v F -n c3 || failed="$$failed F:c3"; \
	for v in S F; do for s in $(ERROR_SCENARIOS); do \
		tb/run_top.sh -v $$v -n $$s || failed="$$failed $$v:$$s"; done; \
		tb/run_top.sh -v $$v -n saturate +counter_preset || failed="$$failed $$v:saturate"; done; \
	tb/run_top.sh -v F -n pair_train || failed="$$failed F:pair_train"; \
	for v in S F; do suffix=$$(echo $$v | tr SF sf); \
		for c in odd3 odd9; do tb/run_top.sh -v $$v -c tests/cases/$${c}_$$suffix -n bounds $(SMALL_RUN) \
			|| failed="$$failed $$v:bounds:$$c"; done; \
		tb/run_top.sh -v $$v -c tests/cases/row0_$$suffix -n first_line $(SMALL_RUN) || failed="$$failed $$v:first_line"; done; \
	tb/run_top.sh -v S -n memdown -t 7200 +timeout_us=130000 || failed="$$failed S:memdown"; \
	tb/run_top.sh -v F -n memdown -t 14400 +timeout_us=240000 +memdown_tries=1 || failed="$$failed F:memdown"; \
	if [ -n "$$failed" ]; then echo "sim-top-all: failed:$$failed"; exit 1; fi

# the synthesized netlist under the top-level testbench, scenario normal,
# outside CI (about 40 minutes)
sim-netlist: synth
	tb/netlist/run_netlist.sh -v $(VARIANT) -j $(BUILD)/synth/$(VARIANT)/hcnn.json

# line coverage of the RTL by the top-level testbench, outside CI
coverage:
	for s in normal reset_mem linkdrop writes; do TB_COVERAGE=1 tb/run_top.sh -v S -n $$s || exit 1; done
	for s in normal reset_mem linkdrop writes c3; do TB_COVERAGE=1 tb/run_top.sh -v F -n $$s || exit 1; done
	$(PYTHON) tb/coverage.py "$(BUILD)/tb/verilator_S_coverage/coverage_*.dat" \
		"$(BUILD)/tb/verilator_F_coverage/coverage_*.dat" --info $(BUILD)/tb/coverage.info

# The full-size top level of both variants, outside CI. The four runs go in
# parallel and take about 2.5 hours each. Spread phases keep every frame's
# results alone on the MAC, aligned phases queue every copy's results together.
FULL_LIMIT    ?= 16200
FULL_PLUSARGS := +frames=4 +stop_frames=7 +drain_quiet_us=5000 +engine_report

sim-top-full: full-cases
	$(MAKE) -j4 -k full-S-spread full-S-aligned full-F-spread full-F-aligned

full-cases:
	$(PYTHON) model/gen_cases.py --case full_s --out $(BUILD)/tb/cases/full_s
	$(PYTHON) model/gen_cases.py --case full_f --out $(BUILD)/tb/cases/full_f

full-S-spread:
	tb/run_top.sh -v S -c $(BUILD)/tb/cases/full_s -n normal -t $(FULL_LIMIT) -l spread $(FULL_PLUSARGS) +cam_start_us=0,8333,16667,25000

full-S-aligned:
	tb/run_top.sh -v S -c $(BUILD)/tb/cases/full_s -n normal -t $(FULL_LIMIT) -l aligned $(FULL_PLUSARGS) +cam_start_us=0,0,0,0

full-F-spread:
	tb/run_top.sh -v F -c $(BUILD)/tb/cases/full_f -n normal -t $(FULL_LIMIT) -l spread $(FULL_PLUSARGS) +cam_start_us=0,0,16667,0

full-F-aligned:
	tb/run_top.sh -v F -c $(BUILD)/tb/cases/full_f -n normal -t $(FULL_LIMIT) -l aligned $(FULL_PLUSARGS) +cam_start_us=0,0,0,0

# The full-size top level with the largest allowed dense set of each
# variant and spread camera phases, outside CI. The generator refuses a set
# that does not fit and writes the frame limit of its budget into the case.
# Two runs in parallel of about 3 hours each.
DENSE_S := 1,2,3,4,6
DENSE_F := 1,2,4

sim-top-full-dense: full-dense-cases
	$(MAKE) -j2 -k full-S-dense full-F-dense

full-dense-cases:
	$(PYTHON) model/gen_cases.py --case full_s --dense $(DENSE_S) --out $(BUILD)/tb/cases/full_s_dense
	$(PYTHON) model/gen_cases.py --case full_f --dense $(DENSE_F) --out $(BUILD)/tb/cases/full_f_dense

full-S-dense:
	tb/run_top.sh -v S -c $(BUILD)/tb/cases/full_s_dense -n normal -t $(FULL_LIMIT) -l spread $(FULL_PLUSARGS) +cam_start_us=0,8333,16667,25000

full-F-dense:
	tb/run_top.sh -v F -c $(BUILD)/tb/cases/full_f_dense -n normal -t $(FULL_LIMIT) -l spread $(FULL_PLUSARGS) +cam_start_us=0,0,16667,0

# engine rates at full size, outside CI
engine-rates:
	BUILD=$(BUILD) tb/engine/run.sh rate S
	BUILD=$(BUILD) tb/engine/run.sh rate F
	BUILD=$(BUILD) tb/engine/run.sh rate-all S
	BUILD=$(BUILD) tb/engine/run.sh rate-all F

# the largest allowed dense set of each variant at full size, outside CI
engine-rates-dense:
	DENSE=1,2,3,4,6 BUILD=$(BUILD) tb/engine/run.sh rate S
	DENSE=1,2,4 BUILD=$(BUILD) tb/engine/run.sh rate F

# planted faults: each must be caught by its check. Under make -j the runner
# takes its jobs from make's pool, otherwise it runs JOBS at a time.
mutants:
	$(PYTHON) flow/mutate.py --run --jobs $(JOBS)

# protocol models, outside CI
model:
	model/murphi/run.sh

# The scheduler and its engine crossings against their copies of commit
# eb28529, proved equal by k-induction. The planted copies delay one startable
# level or one done by a cycle and must fail, so that a proof that passes on
# anything is caught. An undecided proof counts as a failure. The memory
# window's registered send pointer is proved equal to its direct form, and a
# strict comparison planted in the direct form must fail.
formal:
	mkdir -p $(BUILD)/formal
	sby -f tests/formal/hub.sby -d $(BUILD)/formal/prove prove
	for task in planted planted_done; do \
		if sby -f tests/formal/hub.sby -d $(BUILD)/formal/$$task $$task > $(BUILD)/formal/$$task.log 2>&1; then \
			echo "formal: $$task was proved equal"; exit 1; fi; \
		grep -m1 "failed assertion" $(BUILD)/formal/$$task.log || exit 1; \
	done
	sby -f tests/formal/window.sby -d $(BUILD)/formal/window_prove prove
	if sby -f tests/formal/window.sby -d $(BUILD)/formal/window_planted planted > $(BUILD)/formal/window_planted.log 2>&1; then \
		echo "formal: the planted window comparison was proved equal"; exit 1; fi; \
	grep -m1 "failed assertion" $(BUILD)/formal/window_planted.log

# The shell alone, placed without region constraints and then packed into
# its boxes; both variants' runs lock this placement.
SHELL_PLACE := $(BUILD)/pnr/shell/placed.json

$(SHELL_PLACE): $(BUILD)/synth/shell/hcnn.json flow/floorplan.py flow/members.py flow/regions.py \
		flow/shell_pack.py flow/shell_place.py flow/placement_lock.py constraints/hamble_cnn.lpf
	mkdir -p $(dir $@)
	# place the shell alone, its hard blocks bound in their boxes
	HCNN_VARIANT=shell HCNN_REGION_BIND=1 $(NEXTPNR) --85k --package CABGA381 --speed 8 --json $< \
		--lpf constraints/hamble_cnn.lpf --placer static --seed 1 --pre-place flow/regions.py --no-route \
		--timing-allow-fail --write $(dir $@)unconstrained.json --log $(dir $@)place.log
	$(PYTHON) flow/placement_lock.py $(dir $@)unconstrained.json $(dir $@)unpacked.json
	# pack that placement into the boxes
	HCNN_VARIANT=shell HCNN_REGION_BIND=1 HCNN_SHELL_LOCK=$(dir $@)unpacked.json $(NEXTPNR) --85k \
		--package CABGA381 --speed 8 --json $< --lpf constraints/hamble_cnn.lpf --placer static --seed 1 \
		--pre-place flow/shell_place.py --no-route --timing-allow-fail --write $@.part \
		--log $(dir $@)nextpnr.log | tee $(dir $@)pack.txt | grep "shell_pack:"
	grep -q "shell_pack: camera3 " $(dir $@)pack.txt
	# fail when the packer left a shell cell without a site in its box
	! grep "has no site inside" $(dir $@)pack.txt
	mv $@.part $@

shell-place: $(SHELL_PLACE)

# The shell of another checkout (SHELL_TREE, with its own build link) against
# this one's, cell by cell and site by site, outside CI. Each tree builds its
# own shell netlist and placement first.
SHELL_TREE ?=

shell-compare: $(SHELL_PLACE)
	@test -n "$(SHELL_TREE)" || { echo "shell-compare: FAIL: SHELL_TREE names no checkout"; exit 1; }
	$(MAKE) -C $(SHELL_TREE) shell-place
	mkdir -p $(BUILD)/shell-compare
	$(PYTHON) flow/shell_compare.py $(SHELL_TREE)/build/synth/shell/hcnn.json $(BUILD)/synth/shell/hcnn.json \
		--placed $(SHELL_TREE)/build/pnr/shell/placed.json $(SHELL_PLACE) --list $(BUILD)/shell-compare/cells.tsv

# full place and route, outside CI
pnr: synth $(SHELL_PLACE)
	flow/pnr.sh $(VARIANT) $(SEED)

# The release, from a clean checkout, runs every check whose figure the
# README's status quotes. Each check is a job of flow/release_job.sh, which
# stops it at its limit and leaves its log and end record in
# $(BUILD)/release, and the summary then fails on any job that is missing,
# failed, stopped or not understood. Seed 1 is the committed seed.
#
# The jobs are placed by cores (15) and memory (48 GB) in three phases.
#
# | Phase | Jobs | Cores | Memory | Time, from the run records |
# |---|---|---|---|---|
# | whole release | six full-size simulations (four sparse, two dense) | 6 | 0.1 GB each | 2.9 to 3.75 h sparse, 3.7 to 4.1 h dense |
# | first | synthesis, then the shell placement | 2, then 1 | not measured, ample beside the simulations | about 5 and 4 min |
# | second | eight place-and-route runs | 8 | up to 5 GB each | 1.5 to 2.3 h |
# | second, beside them | Icarus S and F, then coverage (nine Verilator runs) | 1 | 0.1 to 0.5 GB | 26, 24 and about 37 min |
# | third | netlist pass proofs, one pass at a time | 1 | up to 12 GB | about 40 min a pass |
# | third, beside them | netlist smoke test of S, then of F | 6 while building, then 1 | about 5 GB while building | 26 to 40 min each |
#
# The proofs and the netlist builds would not fit in memory beside eight
# nextpnr runs, so they wait for place and route to end. With three passes
# to prove, the device side ends after about 0.2 + 2.3 + 2.0 = 4.5 h and the
# slowest simulation after about 4.2 h, so the release takes about 4.5 h.
# A hung job ends at its limit below, so it costs time but cannot stall the
# release. The thinnest limit is FULL_LIMIT (4.5 h) for the dense S run,
# which took 4.1 h in its last run.
RELEASE            := $(BUILD)/release
RELEASE_JOB        := flow/release_job.sh $(RELEASE)
RELEASE_SEEDS      := 1 2 3 4
RELEASE_PNR_LIMIT  ?= 10800
RELEASE_PNR_JOB    ?= 12600
RELEASE_FULL_JOB   ?= 18000
RELEASE_SYNTH_JOB  ?= 3600
RELEASE_PLACE_JOB  ?= 3600
RELEASE_ICARUS     ?= 3600
RELEASE_ICARUS_JOB ?= 4500
RELEASE_COVER_JOB  ?= 7200
RELEASE_NETLIST_JOB ?= 7200
RELEASE_EQUIV_JOB  ?= 9000
RELEASE_FULL_RUNS  := full-S-spread full-S-aligned full-F-spread full-F-aligned full-S-dense full-F-dense

.PHONY: full-cases full-dense-cases release-simulations release-device release-beside-pnr \
	release-netlists release-equiv

release:
	rm -rf $(RELEASE) $(BUILD)/equiv/release/summary.tsv
	mkdir -p $(RELEASE)
	$(MAKE) -j2 release-simulations release-device
	$(PYTHON) flow/release_summary.py --build $(BUILD) --release $(RELEASE) \
		--seeds $(subst $(eval) ,$(comma),$(RELEASE_SEEDS)) --out $(RELEASE)/summary.md

# six full-size simulations side by side for the whole release
release-simulations:
	$(RELEASE_JOB) cases 1800 $(MAKE) full-cases full-dense-cases
	$(MAKE) -j6 $(addprefix release-,$(RELEASE_FULL_RUNS))

$(addprefix release-,$(RELEASE_FULL_RUNS)): release-%:
	$(RELEASE_JOB) $* $(RELEASE_FULL_JOB) $(MAKE) $*

# synthesis, shell placement, place and route, then the proofs and netlists
release-device:
	$(RELEASE_JOB) synth $(RELEASE_SYNTH_JOB) $(MAKE) -j2 $(BUILD)/synth/S/hcnn.json $(BUILD)/synth/region/F.json \
		$(BUILD)/synth/region/standin.json $(BUILD)/synth/F/hcnn.json
	$(RELEASE_JOB) shell-place $(RELEASE_PLACE_JOB) $(MAKE) shell-place
	$(MAKE) -j9 $(foreach v,S F,$(foreach s,$(RELEASE_SEEDS),release-pnr-$(v)-$(s))) release-beside-pnr
	$(MAKE) -j2 release-equiv release-netlists

# nextpnr alone stops at RELEASE_PNR_LIMIT and leaves its arcs on record;
# the job limit also covers packing, fillers, checks and the bitstream
release-pnr-%:
	$(RELEASE_JOB) pnr-$* $(RELEASE_PNR_JOB) env PNR_TIME_LIMIT=$(RELEASE_PNR_LIMIT) \
		flow/pnr.sh $(word 1,$(subst -, ,$*)) $(word 2,$(subst -, ,$*))

release-beside-pnr:
	$(RELEASE_JOB) icarus-S $(RELEASE_ICARUS_JOB) tb/run_top.sh -s icarus -v S -n normal -t $(RELEASE_ICARUS)
	$(RELEASE_JOB) icarus-F $(RELEASE_ICARUS_JOB) tb/run_top.sh -s icarus -v F -n normal -t $(RELEASE_ICARUS)
	$(RELEASE_JOB) coverage $(RELEASE_COVER_JOB) $(MAKE) coverage

# equiv-release writes equiv/release/summary.tsv, one line a proof or "none"
release-equiv:
	$(RELEASE_JOB) equiv $(RELEASE_EQUIV_JOB) $(MAKE) equiv-release

release-netlists:
	$(RELEASE_JOB) netlist-S $(RELEASE_NETLIST_JOB) $(MAKE) sim-netlist VARIANT=S
	$(RELEASE_JOB) netlist-F $(RELEASE_NETLIST_JOB) $(MAKE) sim-netlist VARIANT=F

# Crossing check of a run routed before pnr.sh wrote delays, outside CI. The
# routed netlist is loaded again to write them, which takes a minute and 3 GB.
RUN          ?= $(BUILD)/pnr/$(VARIANT)/seed$(SEED)
CROSSING_OUT ?= $(RUN)

crossings:
	mkdir -p $(CROSSING_OUT)
	$(NEXTPNR) --85k --package CABGA381 --speed 8 --json $(RUN)/routed.json --no-pack --no-place --no-route \
		--sdf $(CROSSING_OUT)/routed.sdf --log $(CROSSING_OUT)/reload.log -q
	$(PYTHON) flow/crossings.py --variant $(VARIANT) --netlist $(RUN)/routed.json --sdf $(CROSSING_OUT)/routed.sdf \
		--report $(RUN)/report.json --out $(CROSSING_OUT)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/sim $(BUILD)/pnr
