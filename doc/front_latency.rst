Front latency
-------------

Counted from the ``clk`` edge that takes beat 1 of a packet that ends in its first pass (edge 0 here), the level-0 key
register loads on edge 6, and the result register loads on edge ``6 + 2*TREE_LEVELS + 2``. With 8 levels, ``res_valid``
is therefore high in the cycle that starts at edge 24. A packet of ``n`` passes (``n`` of 2 or more) alone in the
walker has its result ``6(n-1)+2`` cycles after the first-pass latency. Under load each further pass also waits for its
slot. The key-to-action latency is the port-to-port latency less 6.
