# Stamp counter stepping on every key
# A key without a match then takes a stamp that no entry carries, so cur
# waits on an empty stamp while a group of stamp cur + 1 stands first.
s/end_valid & (|row_nonzero) & ~east_stall/end_valid \& ~east_stall/
