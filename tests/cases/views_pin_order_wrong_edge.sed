# pb_valid moved from the east edge to the north edge of the pin order
s/^east\( *[0-9][0-9]*  *pb_valid \)/north\1/
