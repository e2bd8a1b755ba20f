# B0 STEPPING
# A1's function in every layer, with power recovered. The B0 RTL is rtl/ with the A1 patches and then the B0
# patches applied to a copy of its own.
B0_DIR ?= build/mbr_b0
B0_RTL_DIR = build/b0_rtl
B0_DESIGN_JSON = design_b0.json
B0_CHANGE_PATCHES = b0/b0_queue_input.patch b0/b0_payload_gates.patch b0/b0_spares.patch

.PHONY: b0-rtl

b0-rtl: $(B0_RTL_DIR)/patched

$(B0_RTL_DIR)/patched: $(wildcard rtl/*.sv tb/*.sv model/*.py) $(A1_CHANGE_PATCHES) $(B0_CHANGE_PATCHES)
	rm -rf $(B0_RTL_DIR)
	mkdir -p $(B0_RTL_DIR)
	cp -r rtl tb model $(B0_RTL_DIR)/
	for patch in $(A1_CHANGE_PATCHES) $(B0_CHANGE_PATCHES); do patch -d $(B0_RTL_DIR) -p1 -s < $$patch || exit 1; done
	touch $@

# FLOW SETTINGS
B0_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(B0_DESIGN_JSON)"))["files"]))' 2>/dev/null)
# B0 builds beside A0, whose stages take NUM_THREADS (8), on 6 of the machine's 15 cores. The count is fixed so
# that B0's stages repeat exactly whichever make runs them.
B0_THREADS = 6

# STAGES
# The A0 stage rules of flow/flow.mk in B0's own folders. RTL_FILES is given because this make exports A0's list,
# which the recursive make would otherwise take over design_b0.json's. Each target runs after the one before, so
# that no two recursive makes write one stage's hash file at once.
# B0 routes in detail with global-route setup slack down to -0.3 ns, where A0 stops at -0.2 ns. On B0's global
# routes (run b0r) eight gate enables of the output stage's second skid entry missed by up to 0.247 ns after the
# hold cells were legalized and their nets routed again, after repair_timing had met them: recon_ready reaches them
# through a nor3_1 on 60 fF and two sg13g2_buf_1 fanout buffers on 155 and 119 fF. The ECO stage's setup sizing on
# extracted parasitics takes those up to stronger cells.
B0_ROUTE_LEAST_SLACK_NS = -0.3
B0_FLOW = $(MAKE) --no-print-directory -f flow/flow.mk STAGE_DIR=$(B0_DIR) DESIGN_JSON=$(B0_DESIGN_JSON) \
  RTL_FILES="$(B0_RTL_FILES)" WORK_DIR=$(B0_DIR)/flow NUM_THREADS=$(B0_THREADS) \
  ROUTE_LEAST_SLACK_NS=$(B0_ROUTE_LEAST_SLACK_NS)

.PHONY: b0-synth b0-place b0-cts b0-route-global b0-final b0-views

b0-synth: b0-rtl
	$(B0_FLOW) synth

b0-place: b0-synth
	$(B0_FLOW) place

b0-cts: b0-place
	$(B0_FLOW) cts

b0-route-global: b0-cts
	$(B0_FLOW) route_global

b0-final: b0-route-global
	$(B0_FLOW) final

b0-views: b0-final
	$(B0_FLOW) views

# FUNCTION
.PHONY: b0-function b0-xcheck

b0-function: b0-rtl
	signoff run signoff/mbr_b0.toml --only lock,design,bench,coverage,mutants -j $(B0_THREADS) --out build/signoff/b0_function

b0-xcheck: b0-rtl
	DESIGN_JSON=$(B0_DESIGN_JSON) XCHECK_DIR=$(B0_DIR)/xcheck bash checks/xcheck.sh

# PLACED DESIGN
# The checks read the floorplan from STAGE_DIR, and A0's stays their default. DESIGN_JSON gives the spare check
# B0's plan.
.PHONY: b0-early b0-check-floorplan b0-check-spares

b0-early: b0-place
	signoff run signoff/mbr_b0.toml --early $(B0_DIR)/place.odb -j $(B0_THREADS) --out build/signoff/b0_early

b0-check-floorplan: b0-place
	STAGE_DIR=$(B0_DIR) DESIGN_JSON=$(B0_DESIGN_JSON) python3 checks/check_floorplan.py $(B0_DIR)/place.odb

b0-check-spares: b0-place
	STAGE_DIR=$(B0_DIR) DESIGN_JSON=$(B0_DESIGN_JSON) python3 checks/spares.py $(B0_DIR)/place.odb

.PHONY: b0-reset-crossings
b0-reset-crossings: b0-synth
	python3 checks/reset_crossings.py $(B0_DIR)/synth.v checks/reset_crossings.toml $(RESET_CROSSING_LIBS) \
	  --more eco/reset_crossings.toml --more b0/reset_crossings.toml --paths $(B0_DIR)/reports/reset_crossings.txt

.PHONY: b0-skip-wait-states
b0-skip-wait-states: b0-rtl
	env SKIP_WAIT_STATES_DIR=$(B0_DIR)/skip_wait_states bash checks/skip_wait_states.sh $(B0_RTL_DIR)/rtl

# OWN CHECKS
# A0's checks on B0's database, netlist and RTL, each writing to B0's folder
B0_OWN_CHECKS = \
	"python3 checks/clock_tree.py $(B0_DIR)/final.odb" \
	"python3 checks/top_metal2.py $(B0_DIR)/final.gds" \
	"env STAGE_DIR=$(B0_DIR) DESIGN_JSON=$(B0_DESIGN_JSON) python3 checks/spares.py $(B0_DIR)/final.odb" \
	"python3 checks/scan_shift.py $(B0_DIR)/final.v --report $(B0_DIR)/reports/scan_chains.txt --out $(B0_DIR)/scan_sim" \
	"env STAGE_DIR=$(B0_DIR) DESIGN_JSON=$(B0_DESIGN_JSON) python3 checks/check_floorplan.py $(B0_DIR)/place.odb" \
	"env DESIGN_JSON=$(B0_DESIGN_JSON) XCHECK_DIR=$(B0_DIR)/xcheck bash checks/xcheck.sh" \
	"$(MAKE) --no-print-directory b0-skip-wait-states" \
	"$(MAKE) --no-print-directory b0-reset-crossings"

.PHONY: b0-own-checks signoff-b0

b0-own-checks: b0-final
	@$(call run_checks,$(B0_OWN_CHECKS)); exit $$failed

# SIGN-OFF
# signoff run writes to build/signoff/mbr-b0, apart from A0's and A1's folders.
signoff-b0: b0-final b0-views
	@$(call run_checks,$(B0_OWN_CHECKS)); \
	signoff run signoff/mbr_b0.toml -j $(SIGNOFF_JOBS) --record || failed=1; \
	exit $$failed

# POWER ESTIMATE
# Sign-off's power check extracts the routed wires and stops on an unrouted database ("extraction found no routed
# net"), so power ideas are judged on the clock tree and global route databases with the flow's own estimate: the
# database's netlist runs the bench's workload, and OpenROAD reports power with that activity on placement
# parasitics (flow/power_estimate.py). Each scale is the routed A0's sign-off power, 45.10 mW, over this estimate
# on A0's own database of that stage: 43.12 mW on the clock tree and 43.27 mW on the global route.
B0_POWER_SCALE_CTS = 1.046
B0_POWER_SCALE_ROUTE_GLOBAL = 1.042

.PHONY: b0-power-cts b0-power-route-global

b0-power-cts: b0-cts
	python3 flow/power_estimate.py $(B0_DIR)/cts.odb --design $(B0_DESIGN_JSON) --out $(B0_DIR)/power_cts \
	  --scale $(B0_POWER_SCALE_CTS) --threads $(B0_THREADS)

b0-power-route-global: b0-route-global
	python3 flow/power_estimate.py $(B0_DIR)/route_global.odb --design $(B0_DESIGN_JSON) --out $(B0_DIR)/power_route_global \
	  --scale $(B0_POWER_SCALE_ROUTE_GLOBAL) --threads $(B0_THREADS)
