CHECKS_BUILD ?= build/scripts
CHECK_CASES ?= tests/cases/checks
FLOW_OUT ?= build/flow/layout
CHECK_DEF ?= $(FLOW_OUT)/stitched.def
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

.PHONY: vt_mix spares power_groups checks_cases_tables

vt_mix:
	python3 scripts/check_vt_mix.py --def $(CHECK_DEF)

# spare groups of the routed layout
spares:
	python3 scripts/check_spares.py --def $(ROUTED_DEF) $(foreach lef,$(ROUTE_LEFS),--lef $(lef))

# sign-off's power of each instance, by group of cells
# POWER_NETLIST names the routed netlist of the same layout, which gives the spares their share of the clock tree.
POWER_REPORT ?= build/signoff/retry_decoder/power/instances.tsv
POWER_NETLIST ?=
power_groups:
	python3 scripts/power_groups.py $(POWER_REPORT) $(if $(POWER_NETLIST),--netlist $(POWER_NETLIST))

# each check must fail on its bad input, with its own message
checks_cases_tables:
	python3 scripts/expect_failure.py --message "over the limit of 28%" -- \
	  python3 scripts/check_vt_mix.py --def $(CHECK_CASES)/vt_mix_over.def
	python3 scripts/expect_failure.py --message "SLVT share 30.00% is over the limit" -- \
	  python3 scripts/check_vt_mix.py --def $(CHECK_CASES)/vt_mix_spares.def
	python3 scripts/expect_failure.py --message "until a metal change uses them: LVT 4 SLVT 0" -- \
	  python3 scripts/check_vt_mix.py --def $(CHECK_CASES)/vt_mix_spares.def
	python3 scripts/check_spares.py --def $(CHECK_CASES)/spares_good.def $(foreach lef,$(ROUTE_LEFS),--lef $(lef)) \
	  --revision-bits 2 --share 5 20 > /dev/null
	python3 scripts/expect_failure.py --message "group 2 lacks XNOR2x1_ASAP7_75t_L" -- \
	  python3 scripts/check_spares.py --def $(CHECK_CASES)/spares_incomplete.def $(foreach lef,$(ROUTE_LEFS),--lef $(lef)) \
	  --revision-bits 2 --share 5 20
	python3 scripts/expect_failure.py --message "lies 54.0 um from the nearest group centre, over 40 um" -- \
	  python3 scripts/check_spares.py --def $(CHECK_CASES)/spares_far.def $(foreach lef,$(ROUTE_LEFS),--lef $(lef)) \
	  --revision-bits 2 --share 5 20
	python3 scripts/expect_failure.py --message "is 12.69% of the standard-cell area, outside 1.2 to 1.8%" -- \
	  python3 scripts/check_spares.py --def $(CHECK_CASES)/spares_good.def $(foreach lef,$(ROUTE_LEFS),--lef $(lef)) \
	  --revision-bits 2
	python3 scripts/expect_failure.py --message "no instance rows" -- \
	  python3 scripts/power_groups.py $(CHECK_CASES)/power_instances_empty.tsv
	python3 scripts/expect_failure.py --message "bank 5: read latency is at least 4 and 5 edges" -- \
	  python3 scripts/check_bank_report.py $(CHECK_CASES)/bank_report_extra_stage.tsv
	python3 scripts/expect_failure.py --message "bank 6: write latency is at least 5 and 4 edges" -- \
	  python3 scripts/check_bank_report.py $(CHECK_CASES)/bank_report_write_stage.tsv
	python3 scripts/expect_failure.py --message "bank 2: write memory setup slack -12.5 ps" -- \
	  python3 scripts/check_bank_report.py $(CHECK_CASES)/bank_report_negative_setup.tsv
	python3 scripts/expect_failure.py --message "bank 7: read memory hold slack -3.0 ps at the fast corner" -- \
	  python3 scripts/check_bank_report.py $(CHECK_CASES)/bank_report_negative_hold.tsv
	python3 scripts/expect_failure.py --message "bank 3: write latency is 3 and 3 edges" -- \
	  python3 scripts/check_bank_report.py $(CHECK_CASES)/bank_report_no_hold.tsv
	python3 scripts/expect_failure.py --message "the banks differ in latency" -- \
	  python3 scripts/check_bank_report.py $(CHECK_CASES)/bank_report_no_hold.tsv
	python3 scripts/expect_failure.py --message "bank 4: only 0 of 128 write bus bits have a path" -- \
	  python3 scripts/check_bank_report.py $(CHECK_CASES)/bank_report_no_wire.tsv
	python3 scripts/expect_failure.py --message "func setup at SS: worst slack 32.01 ps differs from sign-off's 50.00 ps" -- \
	  python3 scripts/worst_endpoints.py $(CHECK_CASES)/worst_endpoints --signoff $(CHECK_CASES)/worst_endpoints_signoff
	python3 scripts/expect_failure.py --message "no clock tree in this layout" -- \
	  python3 scripts/check_clock_skew.py $(CHECK_CASES)/clock_skew_no_tree.tsv
	python3 scripts/expect_failure.py --message "the axi_clk tree is" -- \
	  python3 scripts/check_clock_skew.py $(CHECK_CASES)/clock_skew_unbalanced.tsv
	python3 scripts/expect_failure.py --message "no clk sinks at the typical corner" -- \
	  python3 scripts/check_clock_skew.py $(CHECK_CASES)/clock_skew_no_typical.tsv
	@mkdir -p $(CHECKS_BUILD)/cases
	python3 scripts/expect_failure.py --message "fall in no unit" -- \
	  $(PYTHON_EXE) scripts/layout_picture.py --def $(CHECK_CASES)/layout_picture_unmapped.def \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(foreach lef,$(ROUTE_LEFS),--lef $(lef)) --macro '^fakeram' \
	  --top $(DESIGN_TOP) --out $(CHECKS_BUILD)/cases/layout_picture.png
	python3 scripts/check_clock_gating.py --netlist $(CHECK_CASES)/clock_gating_small.v \
	  --groups $(CHECK_CASES)/clock_gating_small.tsv --floor 66.67 > /dev/null
	python3 scripts/expect_failure.py --message "the gated share 66.67% (6 of 9) is below the floor of 66.68%" -- \
	  python3 scripts/check_clock_gating.py --netlist $(CHECK_CASES)/clock_gating_small.v \
	  --groups $(CHECK_CASES)/clock_gating_small.tsv --floor 66.68
	python3 scripts/expect_failure.py --message "the listed group u_unit.* also matches gated register u_unit.data_q[0]" -- \
	  python3 scripts/check_clock_gating.py --netlist $(CHECK_CASES)/clock_gating_small.v \
	  --groups $(CHECK_CASES)/clock_gating_wide.tsv --floor 0
	python3 scripts/expect_failure.py --message "ungated register u_ranker.entry[5][7]" -- \
	  python3 scripts/check_clock_gating.py --netlist $(CHECK_CASES)/clock_gating_ranker_entry.v --floor 0
	python3 scripts/expect_failure.py --message "ungated register u_unit.extra_q" -- \
	  python3 scripts/check_clock_gating.py --netlist $(CHECK_CASES)/clock_gating_unlisted.v \
	  --groups $(CHECK_CASES)/clock_gating_small.tsv --floor 0
	python3 scripts/expect_failure.py --message "the listed group u_unit.spare_q matches no ungated register" -- \
	  python3 scripts/check_clock_gating.py --netlist $(CHECK_CASES)/clock_gating_small.v \
	  --groups $(CHECK_CASES)/clock_gating_stale.tsv --floor 0
	python3 scripts/expect_failure.py --message "driven by clock_mix (NAND2xp5_ASAP7_75t_L)" -- \
	  python3 scripts/check_clock_gating.py --netlist $(CHECK_CASES)/clock_gating_nand_clock.v \
	  --groups $(CHECK_CASES)/clock_gating_small.tsv --floor 0
	python3 scripts/expect_failure.py --message "is clocked from port enable" -- \
	  python3 scripts/check_clock_gating.py --netlist $(CHECK_CASES)/clock_gating_data_clock.v \
	  --groups $(CHECK_CASES)/clock_gating_small.tsv --floor 0
	python3 scripts/expect_failure.py --message "clkbuf_gated has a connection by order" -- \
	  python3 scripts/check_clock_gating.py --netlist $(CHECK_CASES)/clock_gating_by_order.v \
	  --groups $(CHECK_CASES)/clock_gating_small.tsv --floor 0
	python3 scripts/expect_failure.py --message "macro u_table.u_macro is clocked from clk without a clock gate" -- \
	  python3 scripts/check_clock_gating.py --netlist $(CHECK_CASES)/clock_gating_macro.v \
	  --groups $(CHECK_CASES)/clock_gating_small.tsv --floor 0
	python3 scripts/check_clock_gating.py --netlist $(CHECK_CASES)/clock_gating_spares.v \
	  --groups $(CHECK_CASES)/clock_gating_small.tsv --floor 66.67 > $(CHECKS_BUILD)/cases/clock_gating_spares.txt
	grep "^spare flops left out of the share: 2 " $(CHECKS_BUILD)/cases/clock_gating_spares.txt
	python3 scripts/expect_failure.py --message "ungated register spare_g001_flop_0 matches no listed group" -- \
	  python3 scripts/check_clock_gating.py --netlist $(CHECK_CASES)/clock_gating_spare_used.v \
	  --groups $(CHECK_CASES)/clock_gating_small.tsv --floor 0
	python3 scripts/check_scan_share.py --netlist $(CHECK_CASES)/scan_shift_small.v \
	  --chains $(CHECK_CASES)/scan_shift_small.rpt > /dev/null
	python3 scripts/expect_failure.py --message "flop plain_flop (DFFHQNx1_ASAP7_75t_L) is off the chains" -- \
	  python3 scripts/check_scan_share.py --netlist $(CHECK_CASES)/scan_share_unchained.v \
	  --chains $(CHECK_CASES)/scan_shift_small.rpt
	python3 scripts/expect_failure.py --message "chain 5 stops after chain5_flop2 and does not reach scan_out[5]" -- \
	  python3 scripts/check_scan_share.py --netlist $(CHECK_CASES)/scan_share_open.v \
	  --chains $(CHECK_CASES)/scan_shift_small.rpt
	python3 scripts/expect_failure.py --message "chain 3 forks after chain3_flop0" -- \
	  python3 scripts/check_scan_share.py --netlist $(CHECK_CASES)/scan_share_fork.v \
	  --chains $(CHECK_CASES)/scan_shift_small.rpt
	python3 scripts/expect_failure.py --message "chain4_flop1 is on chain 4 but its SE pin is not driven from scan_en" -- \
	  python3 scripts/check_scan_share.py --netlist $(CHECK_CASES)/scan_share_no_enable.v \
	  --chains $(CHECK_CASES)/scan_shift_small.rpt
	python3 scripts/expect_failure.py --message "chain 2 holds 4 flops in the netlist, the report gives 5" -- \
	  python3 scripts/check_scan_share.py --netlist $(CHECK_CASES)/scan_shift_small.v \
	  --chains $(CHECK_CASES)/scan_shift_long.rpt
	python3 scripts/expect_failure.py --message "the chains hold 29 flops in the netlist, the report gives 30" -- \
	  python3 scripts/check_scan_share.py --netlist $(CHECK_CASES)/scan_shift_small.v \
	  --chains $(CHECK_CASES)/scan_share_total.rpt
	python3 scripts/expect_failure.py --message "the listed group u_unit.spare_q matches no flop off the chains" -- \
	  python3 scripts/check_scan_share.py --netlist $(CHECK_CASES)/scan_shift_small.v \
	  --chains $(CHECK_CASES)/scan_shift_small.rpt --reasons $(CHECK_CASES)/scan_share_stale.tsv
	python3 scripts/check_scan_share.py --netlist $(CHECK_CASES)/scan_share_spares.v \
	  --chains $(CHECK_CASES)/scan_shift_small.rpt > $(CHECKS_BUILD)/cases/scan_share_spares.txt
	grep "^spare flops left out of the share: 2 " $(CHECKS_BUILD)/cases/scan_share_spares.txt
	python3 scripts/power_groups.py $(CHECK_CASES)/power_spares.tsv > $(CHECKS_BUILD)/cases/power_spares_own.txt
	grep "^spares  *11  *0.32$$" $(CHECKS_BUILD)/cases/power_spares_own.txt
	grep "^total  *23  *3.55$$" $(CHECKS_BUILD)/cases/power_spares_own.txt
	grep "^spares' share of the clock tree: left out" $(CHECKS_BUILD)/cases/power_spares_own.txt
	python3 scripts/power_groups.py $(CHECK_CASES)/power_spares.tsv --netlist $(CHECK_CASES)/power_spares.v \
	  > $(CHECKS_BUILD)/cases/power_spares_tree.txt
	grep "^spares  *14  *1.03$$" $(CHECKS_BUILD)/cases/power_spares_tree.txt
	grep "^clock buffers  *4  *1.60$$" $(CHECKS_BUILD)/cases/power_spares_tree.txt
	grep "^total  *23  *3.55$$" $(CHECKS_BUILD)/cases/power_spares_tree.txt
	grep "^spares' share of the clock tree: 0.71 mW of the spares row, from 3 clock buffers" \
	  $(CHECKS_BUILD)/cases/power_spares_tree.txt
	grep "^  0.10 mW of it is an estimate by sink count" $(CHECKS_BUILD)/cases/power_spares_tree.txt
	python3 scripts/expect_failure.py --message "clkbuf_2_1_clk of the netlist has no row" -- \
	  python3 scripts/power_groups.py $(CHECK_CASES)/power_spares_stale.tsv --netlist $(CHECK_CASES)/power_spares.v
	python3 scripts/expect_failure.py --message "spare_g004_flop_0 of $(CHECK_CASES)/power_spares_stale.tsv is not in the netlist" -- \
	  python3 scripts/power_groups.py $(CHECK_CASES)/power_spares_stale.tsv --netlist $(CHECK_CASES)/power_spares.v
	python3 scripts/check_port_buffers.py --netlist $(CHECK_CASES)/port_buffers_good.v
	python3 scripts/expect_failure.py --message "input ports that drive a cell other than a port buffer (1): smp_data[1] at hold7/A" -- \
	  python3 scripts/check_port_buffers.py --netlist $(CHECK_CASES)/port_buffers_hold.v
	python3 scripts/expect_failure.py --message "output ports not driven by a port buffer (1): dec_data[0] at _13_/Y" -- \
	  python3 scripts/check_port_buffers.py --netlist $(CHECK_CASES)/port_buffers_output.v
	python3 scripts/expect_failure.py --message "output ports that reach other cells beside their port buffer (1): dec_valid" -- \
	  python3 scripts/check_port_buffers.py --netlist $(CHECK_CASES)/port_buffers_output.v
	python3 scripts/expect_failure.py --message "input ports that reach no cell (1): smp_data[1]" -- \
	  python3 scripts/check_port_buffers.py --netlist $(CHECK_CASES)/port_buffers_open.v
	python3 scripts/expect_failure.py --message "output ports without a net (1): dec_valid" -- \
	  python3 scripts/check_port_buffers.py --netlist $(CHECK_CASES)/port_buffers_open.v
	python3 scripts/expect_failure.py --message "ports of the module header without a direction (1): scan_en" -- \
	  python3 scripts/check_port_buffers.py --netlist $(CHECK_CASES)/port_buffers_open.v
	python3 scripts/expect_failure.py --message "clock ports that are not inputs of the netlist (1): core_clk" -- \
	  python3 scripts/check_port_buffers.py --netlist $(CHECK_CASES)/port_buffers_good.v --clocks clk,core_clk
	python3 scripts/expect_failure.py --message "input ports listed as unread that reach a cell (1): smp_data[0]" -- \
	  python3 scripts/check_port_buffers.py --netlist $(CHECK_CASES)/port_buffers_good.v --unread $(CHECK_CASES)/port_buffers_unread.tsv
	python3 scripts/expect_failure.py --message "listed unread ports that are not inputs of the netlist (1): s_axi_wdata[22]" -- \
	  python3 scripts/check_port_buffers.py --netlist $(CHECK_CASES)/port_buffers_good.v --unread $(CHECK_CASES)/port_buffers_unread.tsv
	python3 scripts/expect_failure.py --message "port_buffers_no_ports.v declares no ports" -- \
	  python3 scripts/check_port_buffers.py --netlist $(CHECK_CASES)/port_buffers_no_ports.v
	python3 scripts/expect_failure.py --message "clkbuf_gated has a connection by order" -- \
	  python3 scripts/check_port_buffers.py --netlist $(CHECK_CASES)/clock_gating_by_order.v
	python3 scripts/compare_port_slacks.py --repair $(CHECK_CASES)/port_slacks_repair.tsv \
	  --single $(CHECK_CASES)/port_slacks_slow.tsv $(CHECK_CASES)/port_slacks_fast.tsv > /dev/null
	python3 scripts/expect_failure.py --message "sample_ready: setup slow reads 72.51 ps in the repair and 54.60 ps alone" -- \
	  python3 scripts/compare_port_slacks.py --repair $(CHECK_CASES)/port_slacks_one_reference.tsv \
	  --single $(CHECK_CASES)/port_slacks_slow.tsv $(CHECK_CASES)/port_slacks_fast.tsv

CHECK_NETLIST ?= $(FLOW_OUT)/stitched.v
CHECK_CHAINS ?= $(FLOW_OUT)/scan_chains.rpt

.PHONY: clock_gating scan_share port_buffers

clock_gating:
	python3 scripts/check_clock_gating.py --netlist $(CHECK_NETLIST)

scan_share:
	python3 scripts/check_scan_share.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS)

# routed netlists only, since placement leaves the scan ports to the clock tree stage
port_buffers:
	python3 scripts/check_port_buffers.py --netlist $(CHECK_NETLIST) --unread scripts/unread_inputs.tsv

# the abstract against the routed DEF, and its bad cases
ROUTED_LEF ?= build/route/views/retry_decoder.lef
.PHONY: lef_check lef_check_cases
lef_check:
	python3 scripts/check_lef_pins.py --lef $(ROUTED_LEF) --def $(ROUTED_DEF)

lef_check_cases:
	python3 scripts/check_lef_pins.py --lef $(CHECK_CASES)/lef_pins_good.lef --def $(CHECK_CASES)/lef_pins.def
	python3 scripts/expect_failure.py --message "dec_valid: on the top edge at y 15.000 in the LEF" -- \
	  python3 scripts/check_lef_pins.py --lef $(CHECK_CASES)/lef_pins_moved.lef --def $(CHECK_CASES)/lef_pins.def
	python3 scripts/expect_failure.py --message "smp_data[0]: lies on no die edge in the LEF" -- \
	  python3 scripts/check_lef_pins.py --lef $(CHECK_CASES)/lef_pins_off_edge.lef --def $(CHECK_CASES)/lef_pins.def
	python3 scripts/expect_failure.py --message "scan_in[0]: LEF shape M6" -- \
	  python3 scripts/check_lef_pins.py --lef $(CHECK_CASES)/lef_pins_layer.lef --def $(CHECK_CASES)/lef_pins.def
	python3 scripts/expect_failure.py --message "clk: in the DEF but not in the LEF" -- \
	  python3 scripts/check_lef_pins.py --lef $(CHECK_CASES)/lef_pins_missing.lef --def $(CHECK_CASES)/lef_pins.def
	python3 scripts/expect_failure.py --message "OBS M2 (0.000 0.000) (45.000 30.000) overlaps the notch" -- \
	  python3 scripts/check_lef_pins.py --lef $(CHECK_CASES)/lef_pins_notch.lef --def $(CHECK_CASES)/lef_pins.def
	python3 scripts/expect_failure.py --message "SIZE 45.000 by 31.000 is not the DIEAREA's bounding box" -- \
	  python3 scripts/check_lef_pins.py --lef $(CHECK_CASES)/lef_pins_size.lef --def $(CHECK_CASES)/lef_pins.def

checks_cases_tables: lef_check_cases
