# Clock wires are routed on M4 and up, so leaf nets are estimated with M4 and M5 rather than the
# platform's average clock wire, which has about 2.5 times their resistance.
set_wire_rc -clock -layers {M4 M5}
