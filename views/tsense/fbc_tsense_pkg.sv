// Temperature code that the sensor model converts.
package fbc_tsense_pkg;

  logic [11:0] temp_code = 12'h5A3; // a testbench may set it

endpackage
