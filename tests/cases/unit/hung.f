tests/cases/unit/hung_tb.sv
