tests/cases/unit/broken_tb.sv
