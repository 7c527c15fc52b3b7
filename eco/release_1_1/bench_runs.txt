# Bench runs of the patched copy, one plusargs entry a line. Sign-off allows twelve runs, so the overflow
# clear scenario follows the backpressure run in the same simulation.
+test=workload
+test=unequal
+test=neighbours
+test=swap
+test=gaps
+test=backpressure +then=overflow_clear
+test=reset_dsp
+test=reset_pkt
+test=reset_cfg
+test=restart
+test=bridge
+test=capture
