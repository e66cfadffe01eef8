# Clock wire parasitics for estimates before routing
# Fitted to the extracted clock tree of the eco-2 build (runs/cts-5.rst): at
# 12 ohm/um and 0.12 fF/um the placement estimate of 7,596 clock-pin
# arrivals at SS had a mean error of -0.3 ps (3.1 ps standard deviation),
# against +38.9 ps with M5's figures and +73.9 ps with the kit's.
set_wire_rc -clock -resistance 0.012 -capacitance 0.12
