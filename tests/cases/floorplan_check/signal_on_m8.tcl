# Settings that route signals on M8, which carries supply only
set signal_layers {M2 M8}
