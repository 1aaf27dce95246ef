--- a/tb/four_state_tb.sv
+++ b/tb/four_state_tb.sv
@@ -69,7 +69,10 @@
       if (east_tx_valid === 1'b1) begin
         unknown += known("east_tx_last", east_tx_last);
       end
+      // A netlist's scan_out is the last flop of its chain, which holds data and has no reset
+`ifndef NETLIST
       unknown += known("scan_out", ^scan_out);
+`endif
     end
 
     if (unknown != 0) begin
