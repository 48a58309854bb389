`verilator_config
lint_off -file "*asap7_seq_lvt.v"
lint_off -rule SPECIFYIGN -file "*asap7_seq_lvt.v"
lint_off -rule TIMESCALEMOD
