# workload power by unit and by kind: a sign-off run's per-instance power joined to the routed
# layout's nets; POWER_RUN names the run's folder and POWER_LAYOUT the database that it judged
POWER_RUN ?= build/signoff/power
POWER_LAYOUT ?= $(FLOW_DIR)/eco1.odb
POWER_OUT ?= build/power/$(notdir $(POWER_RUN))
POWER_GROUPS := --group 'row engine window=u_row_engine\.g_rank\[\d\]\.window' \
                --group 'active taps=u_sequencer\.active_taps' \
                --group 'pending taps=u_regs\.tap_q' \
                --group 'line buffer capture=u_line_buffer\.capture' \
                --fanout-of 'lane results=g_lane\[\d\]\.u_lane\.g_rank\[\d\]\.result_'

.PHONY: power-breakdown
power-breakdown:
	test -f $(POWER_RUN)/power/instances.tsv || { echo "power: no instances.tsv in $(POWER_RUN)"; exit 1; }
	mkdir -p $(POWER_OUT)
	LAYOUT_DB=$(POWER_LAYOUT) NET_LENGTHS=$(POWER_OUT)/nets.tsv $(PNR) -no_init -exit -threads 2 \
	  scripts/net_lengths.tcl > $(POWER_OUT)/nets.log 2>&1
	$(PYTHON) scripts/power_breakdown.py --instances $(POWER_RUN)/power/instances.tsv --nets $(POWER_OUT)/nets.tsv \
	  --report $(POWER_RUN)/report.json $(POWER_GROUPS) --json $(POWER_OUT)/breakdown.json | tee $(POWER_OUT)/breakdown.txt
