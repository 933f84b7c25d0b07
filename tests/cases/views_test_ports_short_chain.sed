# chain 3 of the test port description 600 flops long
/^chain  *3 /s/\(scan_out\[3\]  *\)[0-9][0-9]*/\1600/
