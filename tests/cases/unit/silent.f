tests/cases/unit/silent_tb.sv
