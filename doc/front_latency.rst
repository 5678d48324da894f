Front latency
-------------

Counted from the ``clk`` edge that takes beat 1 of a packet that ends in its first pass (edge 0 here), the level-0 key
register loads on edge 6, and the result register loads on edge ``6 + 2*TREE_LEVELS + 2``. With 8 levels, ``res_valid``
is therefore high in the cycle that starts at edge 24. The key-to-action latency is the port-to-port latency less 6.
