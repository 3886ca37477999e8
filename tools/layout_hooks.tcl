# Layout tool options

# Bound the skew of the leaf trees
# Without a bound the tree builder spends skew on data paths and clocks the memories up to 0.8 ns
# ahead of the registers that capture their data, where the plan balances the two.
set tree_options {-max_skew 0.15}
