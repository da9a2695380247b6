# PROJECT CHECK INPUTS
# The flow's final results of LANE_VARIANT and TOP_VARIANT, unless pointed elsewhere on the command line
OWN := build/own
OWN_LANE_RESULTS ?= $(LANE_RESULTS)
OWN_TOP_RESULTS ?= $(TOP_RESULTS)
OWN_LANE_ODB ?= $(OWN_LANE_RESULTS)/6_final.odb
OWN_TOP_ODB ?= $(OWN_TOP_RESULTS)/6_final.odb
OWN_LANE_NETLIST ?= $(OWN_LANE_RESULTS)/6_final.v
OWN_TOP_NETLIST ?= $(OWN_TOP_RESULTS)/6_final.v
OWN_UPF ?= upf/det_top.upf
# Parasitics as sign-off extracts them, one file a corner (%s is SS or FF, sign-off's file names)
OWN_LANE_SPEF ?= build/signoff/det_lane/parasitics/%s.spef
OWN_TOP_SPEF ?= build/signoff/det_top/parasitics/%s.spef
OWN_ODB_TOOL = openroad -no_init -no_splash -exit

# PROJECT CHECKS
.PHONY: check-own check-lane-util check-channels check-slvt check-scan check-scan-lane check-scan-top \
	check-reset-x check-power-cycle check-power-cycle-rtl check-flat-timing check-upf

check-own: check-lane-util check-channels check-slvt check-scan check-reset-x check-power-cycle check-flat-timing \
	check-upf

# OpenROAD's own messages go to the log, the check's lines to the terminal
check-lane-util:
	@mkdir -p $(OWN)
	@LANE_ODB=$(OWN_LANE_ODB) timeout 1800 $(OWN_ODB_TOOL) scripts/own/check_lane_util.tcl > $(OWN)/lane_util.log 2>&1; \
	  status=$$?; grep -v '^\[' $(OWN)/lane_util.log; \
	  grep -q '^CHECK lane-util' $(OWN)/lane_util.log || echo "CHECK lane-util FAIL OpenROAD stopped (exit $$status)"; \
	  exit $$status

check-channels:
	@mkdir -p $(OWN)
	@TOP_ODB=$(OWN_TOP_ODB) timeout 1800 $(OWN_ODB_TOOL) scripts/own/check_channels.tcl > $(OWN)/channels.log 2>&1; \
	  status=$$?; grep -v '^\[' $(OWN)/channels.log; \
	  grep -q '^CHECK channels' $(OWN)/channels.log || echo "CHECK channels FAIL OpenROAD stopped (exit $$status)"; \
	  exit $$status

check-upf:
	@mkdir -p $(OWN)
	@TOP_ODB=$(OWN_TOP_ODB) UPF=$(OWN_UPF) timeout 600 $(OWN_ODB_TOOL) scripts/own/check_upf.tcl > $(OWN)/upf.log 2>&1; \
	  status=$$?; grep -v '^\[' $(OWN)/upf.log; \
	  grep -q '^CHECK upf' $(OWN)/upf.log || echo "CHECK upf FAIL OpenROAD stopped (exit $$status)"; \
	  exit $$status

check-slvt:
	status=0; \
	python3 scripts/own/check_slvt.py $(OWN_LANE_NETLIST) || status=1; \
	python3 scripts/own/check_slvt.py $(OWN_TOP_NETLIST) || status=1; \
	exit $$status

check-scan: check-scan-lane check-scan-top

check-scan-lane:
	scripts/own/check_scan.sh det_lane $(OWN)/scan/det_lane $(OWN_LANE_NETLIST)

check-scan-top:
	scripts/own/check_scan.sh det_top $(OWN)/scan/det_top $(OWN_TOP_NETLIST) $(OWN_LANE_NETLIST)

# The top's netlist is simulated with the lane's netlist in every lane position
check-reset-x:
	status=0; \
	scripts/own/check_reset_x.sh det_lane rtl $(OWN)/reset_x/det_lane_rtl || status=1; \
	scripts/own/check_reset_x.sh det_lane netlist $(OWN)/reset_x/det_lane_netlist $(OWN_LANE_NETLIST) || status=1; \
	scripts/own/check_reset_x.sh det_top rtl $(OWN)/reset_x/det_top_rtl || status=1; \
	scripts/own/check_reset_x.sh det_top netlist $(OWN)/reset_x/det_top_netlist $(OWN_TOP_NETLIST) \
	  $(OWN_LANE_NETLIST) || status=1; \
	exit $$status

check-power-cycle:
	scripts/own/check_power_cycle.sh netlist $(OWN)/power/netlist $(OWN_TOP_NETLIST) $(OWN_LANE_NETLIST)

check-power-cycle-rtl:
	scripts/own/check_power_cycle.sh rtl $(OWN)/power/rtl

check-flat-timing:
	FLAT_OUT=$(OWN)/flat FLAT_TOP_NETLIST=$(OWN_TOP_NETLIST) FLAT_LANE_NETLIST=$(OWN_LANE_NETLIST) \
	  FLAT_TOP_SPEF=$(OWN_TOP_SPEF) FLAT_LANE_SPEF=$(OWN_LANE_SPEF) scripts/own/check_flat_timing.sh
