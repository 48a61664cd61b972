# Scan shift simulation of the stitched levels

LAYOUT_ROOT ?= build/layout
SCAN_STEP ?= 7_detail_place
scan_netlist = $(LAYOUT_ROOT)/$(1)/$(SCAN_STEP).v
scan_report = $(1)=$(LAYOUT_ROOT)/$(1)/scan_stitch.log

# A missing netlist fails the target, so the targets never start a layout run
scan-shift-segment_engine:
	tests/scan/run_scan.sh segment_engine --netlist $(call scan_netlist,segment_engine) \
	  --report $(call scan_report,segment_engine) --clock clk --reset rst_n

scan-shift-ack_merge:
	tests/scan/run_scan.sh ack_merge --netlist $(call scan_netlist,ack_merge) \
	  --report $(call scan_report,ack_merge) --clock clk --reset rst_n

# The top runs with the netlists of its partitions, so that chains through them are shifted too
scan-shift-dso_scheduler:
	tests/scan/run_scan.sh dso_scheduler --netlist $(call scan_netlist,dso_scheduler) \
	  --block $(call scan_netlist,segment_engine) --block $(call scan_netlist,ack_merge) \
	  --report $(call scan_report,dso_scheduler) --report $(call scan_report,segment_engine) \
	  --report $(call scan_report,ack_merge) \
	  --clock clk --clock hclk --reset rst_n --reset hresetn --reset-sync-flops 4

scan-shift-bad:
	tests/scan/run_bad.sh

scan-shift: scan-shift-segment_engine scan-shift-ack_merge scan-shift-dso_scheduler scan-shift-bad

.PHONY: scan-shift scan-shift-bad $(foreach level,segment_engine ack_merge dso_scheduler,scan-shift-$(level))
