# Register arrays in synthesis

# Map every inferred register array to flops before synthesis widens its
# ports. A widened array names its flops by row of words (count_low[0][239]),
# and the equivalence check then pairs the wrong words with the RTL's
# count_low[i][b].
memory_collect
memory_map
