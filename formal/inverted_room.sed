# Invert the staged room flag that a take hands down from the unstaged one
s/room_staged\[q\] <= room_unstaged\[q\];/room_staged[q] <= !room_unstaged[q];/
