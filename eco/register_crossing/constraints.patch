--- a/constraints/ilm_top.func.sdc
+++ b/constraints/ilm_top.func.sdc
@@ -74,12 +74,14 @@
 set_input_delay {*}$reg_outside -min 0 [get_ports reg_rst_n]
 
 # each raw reset is asynchronous and enters only the two stages of its
-# reset synchronizer, so it has no hold check. Its input delay counts from
-# the mean clock arrival, which lies about half a core_clk period after the
-# clock's source edge, so the core reset is bounded to two periods, which
-# leaves about one period from the pin to the first stage. The register
-# reset's single reg_clk period leaves over 2 ns.
-set_max_delay 1886 -ignore_clock_latency -from [get_ports core_rst_n]
+# reset synchronizer, so it has no hold check. The core reset is bounded to
+# one core_clk period with the clock latencies counted: from its budget at
+# the mean clock arrival to the next edge at the first stage, as for any
+# input of core_clk. A change at the pin is then taken by the first stage
+# at the next edge, or at the one after it where that stage goes
+# metastable, so the reset takes effect three or four core_clk cycles after
+# the pin. The register reset's single reg_clk period leaves over 2 ns.
+set_max_delay 943 -from [get_ports core_rst_n]
 set_false_path -hold -from [get_ports core_rst_n]
 set_max_delay 4000 -ignore_clock_latency -from [get_ports reg_rst_n]
 set_false_path -hold -from [get_ports reg_rst_n]
