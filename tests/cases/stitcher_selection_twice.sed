# Released stitcher with its flop selection line written twice
# Refused by: not found exactly once
/  if {!\[string match SDFH\* \[\[\$inst getMaster\] getName\]\]}/p
