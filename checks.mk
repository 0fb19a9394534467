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
POWER_REPORT ?= build/signoff/retry_decoder/power/instances.tsv
power_groups:
	python3 scripts/power_groups.py $(POWER_REPORT)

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
	  --groups $(CHECK_CASES)/clock_gating_small.tsv > /dev/null
	python3 scripts/expect_failure.py --message "ungated register u_unit.extra_q" -- \
	  python3 scripts/check_clock_gating.py --netlist $(CHECK_CASES)/clock_gating_unlisted.v \
	  --groups $(CHECK_CASES)/clock_gating_small.tsv
	python3 scripts/expect_failure.py --message "the listed group u_unit.spare_q matches no ungated register" -- \
	  python3 scripts/check_clock_gating.py --netlist $(CHECK_CASES)/clock_gating_small.v \
	  --groups $(CHECK_CASES)/clock_gating_stale.tsv
	python3 scripts/expect_failure.py --message "driven by clock_mix (NAND2xp5_ASAP7_75t_L)" -- \
	  python3 scripts/check_clock_gating.py --netlist $(CHECK_CASES)/clock_gating_nand_clock.v \
	  --groups $(CHECK_CASES)/clock_gating_small.tsv
	python3 scripts/expect_failure.py --message "is clocked from port enable" -- \
	  python3 scripts/check_clock_gating.py --netlist $(CHECK_CASES)/clock_gating_data_clock.v \
	  --groups $(CHECK_CASES)/clock_gating_small.tsv
	python3 scripts/expect_failure.py --message "clkbuf_gated has a connection by order" -- \
	  python3 scripts/check_clock_gating.py --netlist $(CHECK_CASES)/clock_gating_by_order.v \
	  --groups $(CHECK_CASES)/clock_gating_small.tsv
	python3 scripts/expect_failure.py --message "macro u_table.u_macro is clocked from clk without a clock gate" -- \
	  python3 scripts/check_clock_gating.py --netlist $(CHECK_CASES)/clock_gating_macro.v \
	  --groups $(CHECK_CASES)/clock_gating_small.tsv
	python3 scripts/check_clock_gating.py --netlist $(CHECK_CASES)/clock_gating_spares.v \
	  --groups $(CHECK_CASES)/clock_gating_small.tsv > $(CHECKS_BUILD)/cases/clock_gating_spares.txt
	grep "^spare flops left out of the share: 2 " $(CHECKS_BUILD)/cases/clock_gating_spares.txt
	python3 scripts/expect_failure.py --message "ungated register spare_g001_flop_0 matches no listed group" -- \
	  python3 scripts/check_clock_gating.py --netlist $(CHECK_CASES)/clock_gating_spare_used.v \
	  --groups $(CHECK_CASES)/clock_gating_small.tsv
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

CHECK_NETLIST ?= $(FLOW_OUT)/stitched.v
CHECK_CHAINS ?= $(FLOW_OUT)/scan_chains.rpt

.PHONY: clock_gating scan_share

clock_gating:
	python3 scripts/check_clock_gating.py --netlist $(CHECK_NETLIST)

scan_share:
	python3 scripts/check_scan_share.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS)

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
