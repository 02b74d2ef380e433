UNIT_BUILD   ?= build/unit
UNIT_JOBS    ?= 2
KIT_SEQ_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

CDC_FIFO_SOURCES = tb/unit/pseq_cdc_fifo_tb.sv \
                   rtl/pseq_cdc_fifo.sv \
                   rtl/pseq_sync.sv \
                   rtl/pseq_clock_gate.sv

.PHONY: unit unit-cdc-fifo

unit: unit-cdc-fifo

# The gated FIFO needs the library clock gate, so the kit model is required
unit-cdc-fifo: $(CDC_FIFO_SOURCES)
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@test -f "$(KIT_SEQ_CELLS)" || { echo "missing $(KIT_SEQ_CELLS)"; exit 1; }
	mkdir -p $(UNIT_BUILD)/cdc_fifo
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  -j $(UNIT_JOBS) --Mdir $(UNIT_BUILD)/cdc_fifo --top-module pseq_cdc_fifo_tb \
	  $(CDC_FIFO_SOURCES) $(KIT_SEQ_CELLS)
	timeout 120 $(UNIT_BUILD)/cdc_fifo/Vpseq_cdc_fifo_tb
