diff --git a/rtl/hallway_ftb.sv b/rtl/hallway_ftb.sv
--- a/rtl/hallway_ftb.sv
+++ b/rtl/hallway_ftb.sv
@@ -81,8 +81,6 @@
   logic         apb_reset;
   logic         port_enable;
 
-  logic         rsp_ready_q;
-  logic         redirect_ready_q;
   logic         redirect_valid_q;
   logic [5:0]   redirect_index_q;
   address_t     redirect_addr_q;
@@ -238,28 +236,19 @@
   // Scan chains are stitched in layout
   assign scan_out = 16'd0;
 
-  // Raise the always-ready ports after reset
-  always_ff @(posedge clk_core) begin
-    if (core_reset) begin
-      rsp_ready_q <= 1'b0;
-      redirect_ready_q <= 1'b0;
-    end else begin
-      rsp_ready_q <= 1'b1;
-      redirect_ready_q <= 1'b1;
-    end
-  end
-
-  assign dp_rsp_ready = rsp_ready_q & port_enable;
-  assign be_redirect_ready = redirect_ready_q & port_enable;
+  // Raise the always-ready ports with the other port gates
+  // These readies come from the reset gate alone, so a redirect and a response are taken from the first cycle out of reset.
+  assign dp_rsp_ready = port_enable;
+  assign be_redirect_ready = port_enable;
 
   // Register the backend redirect at the east edge
-  // The registered ready leaves out the raw reset pin, which gates only the port. A redirect taken as the pin
-  // falls is cleared by the synchronized reset two cycles later.
+  // The register leaves out the raw reset pin, which gates only the port. A redirect taken as the pin falls
+  // is cleared by the synchronized reset two cycles later.
   always_ff @(posedge clk_core) begin
     if (core_reset) begin
       redirect_valid_q <= 1'b0;
     end else begin
-      redirect_valid_q <= be_redirect_valid & redirect_ready_q;
+      redirect_valid_q <= be_redirect_valid;
     end
   end
 
