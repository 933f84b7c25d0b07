# chain 3 of the test port description ending at a port that does not exist
/^chain  *3 /s/scan_out\[3\]/scan_out[16]/
