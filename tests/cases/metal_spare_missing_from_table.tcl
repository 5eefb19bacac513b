# A spare in use missing from the table
# Refused by: spare not in table
# The table's first row is dropped, while its spare stays connected in the database.
set spare_table [lrange $spare_table 1 end]
