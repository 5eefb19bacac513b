# Released stitcher whose flop selection names another master pattern
# Refused by: not found exactly once
s/string match SDFH\* \[\[\$inst getMaster\] getName\]/string match SDFHx* [[$inst getMaster] getName]/
