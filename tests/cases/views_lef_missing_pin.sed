# pb_valid taken out of the LEF macro
/^  PIN pb_valid$/,/^  END pb_valid$/d
