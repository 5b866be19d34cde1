rtl/seq/sequencer_table_ram.sv
rtl/seq/sequencer_tilt_check.sv
rtl/seq/sequencer_tables.sv
rtl/seq/set_tracker.sv
rtl/seq/pa_raw_path.sv
rtl/seq/set_sequencer.sv
