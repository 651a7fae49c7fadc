# An inverter on test_mode whose output is left open, as rebuffer130 was in release 1.0
/^endmodule$/i\
 sg13g2_inv_1 unloaded_inverter (.A(test_mode));
