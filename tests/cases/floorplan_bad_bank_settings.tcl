# Partition settings with signals on M7

set max_signal_layer M7
