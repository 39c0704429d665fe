# SECOND ROUTING CALL
# The first call stops once its count of violations no longer falls, which left
# 71 of them where the near row's north edge meets the middle channel. A second
# call goes on from its wires.
detailed_route {*}$::all_args
