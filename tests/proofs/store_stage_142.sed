s/(read_pointer\[b\]\[e\] & valid\[e\] & need\[e\]\[b\])/(((b == 1) ? 1'b1 : (read_pointer[b][e] \& valid[e])) \& need[e][b])/
