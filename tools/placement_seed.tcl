# Placer seed

# laypnr's global placement draws its random choices from -random_seed, 1 by default. The flow passes these
# words to each global placement, so that the seed is stated once.
set placement_seed_options {-random_seed 2}
