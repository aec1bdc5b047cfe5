diff --git a/rtl/psum_store.sv b/rtl/psum_store.sv
index 03000ec..1947718 100644
--- a/rtl/psum_store.sv
+++ b/rtl/psum_store.sv
@@ -125,10 +125,19 @@ module psum_store (
     write_addr <= {write_addr[ADD_LATENCY-2:0], add_addr};
   end
 
+  // Saturate an infinite sum
+  // An overflowing sum and an infinite block value both arrive here as an
+  // infinity, which is stored as the largest finite value of its sign.
+  logic        sum_infinite;
+  logic [31:0] stored_sum;
+
+  assign sum_infinite = (new_sum[30:23] == 8'hFF) & (new_sum[22:0] == 23'd0);
+  assign stored_sum = sum_infinite ? {new_sum[31], 31'h7F7F_FFFF} : new_sum;
+
   // Write the new sum into its half alone
   assign write_enable = write_valid[ADD_LATENCY-1];
   assign write_address = write_addr[ADD_LATENCY-1][7:1];
-  assign write_data = {new_sum, new_sum};
+  assign write_data = {stored_sum, stored_sum};
   assign write_mask = write_addr[ADD_LATENCY-1][0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
 
 endmodule
