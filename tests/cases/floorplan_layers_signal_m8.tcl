# Signal routing allowed onto M8, which carries power.
set signal_layers M2-M8
