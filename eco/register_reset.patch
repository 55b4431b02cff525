diff -ru a/rtl/aoa.sv b/rtl/aoa.sv
--- a/rtl/aoa.sv
+++ b/rtl/aoa.sv
@@ -469,6 +469,7 @@
   logic rif_req;
   logic rif_we;
   logic [REG_ADDR_BITS-1:0] rif_addr;
+  logic rif_waited;
   logic [REG_DATA_BITS-1:0] rif_wdata;
   logic regs_ack;
   logic [REG_DATA_BITS-1:0] regs_rdata;
@@ -481,6 +482,7 @@
     .rif_we(rif_we),
     .rif_addr(rif_addr),
     .rif_wdata(rif_wdata),
+    .rif_waited(rif_waited),
     .regs_ack(regs_ack),
     .regs_rdata(regs_rdata),
     .cfg(cfg),
@@ -510,6 +512,7 @@
     .rif_we(rif_we),
     .rif_addr(rif_addr),
     .rif_wdata(rif_wdata),
+    .rif_waited(rif_waited),
     .regs_ack(regs_ack),
     .regs_rdata(regs_rdata)
   );
diff -ru a/rtl/reg_bank.sv b/rtl/reg_bank.sv
--- a/rtl/reg_bank.sv
+++ b/rtl/reg_bank.sv
@@ -15,6 +15,7 @@
   input  logic rif_we,
   input  logic [REG_ADDR_BITS-1:0] rif_addr,
   input  logic [REG_DATA_BITS-1:0] rif_wdata,
+  input  logic rif_waited,
   output logic regs_ack,
   output logic [REG_DATA_BITS-1:0] regs_rdata,
 
@@ -41,6 +42,7 @@
   logic request_seen;
   logic reset_delayed;
   logic stale;
+  logic renewed;
   logic mfd_access;
   logic respond;
   logic write;
@@ -71,13 +73,24 @@
   // Stale request detection
   // A request that is already up when the reset arrives belongs to an access
   // the host started before the reset, so it is answered without effect. One
-  // that rises during the reset is new and is carried out once it ends.
+  // that rises during the reset is new and is carried out once it ends, and
+  // so is one whose access waited on the register side for an earlier reset
+  // to end. Both stay new through later resets, so that the core carries
+  // them out again after the last reset that catches them.
   always_ff @(posedge clk) begin
     reset_delayed <= rst;
     if (!request_seen) begin
       stale <= 1'b0;
     end else if (rst && !reset_delayed) begin
-      stale <= 1'b1;
+      stale <= ~(rif_waited | renewed);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!request_seen) begin
+      renewed <= 1'b0;
+    end else if (rst && reset_delayed && !stale) begin
+      renewed <= 1'b1;
     end
   end
 
diff -ru a/rtl/reg_interface.sv b/rtl/reg_interface.sv
--- a/rtl/reg_interface.sv
+++ b/rtl/reg_interface.sv
@@ -2,7 +2,9 @@
 // captured into holding registers and announced to the core by a request
 // level. When the core's acknowledge level comes back, we pulse reg_ack with
 // the core's read data and drop the request; the next access starts only once
-// the acknowledge has fallen again and the core is out of reset.
+// the acknowledge has fallen again and the core is out of reset. An access
+// that had to wait for the core to leave reset is marked, so that the core
+// carries it out again if it enters reset before the access is acknowledged.
 module reg_interface
   import aoa_pkg::*;
 (
@@ -26,6 +28,7 @@
   output logic rif_we,
   output logic [REG_ADDR_BITS-1:0] rif_addr,
   output logic [REG_DATA_BITS-1:0] rif_wdata,
+  output logic rif_waited,
   input  logic regs_ack,
   input  logic [REG_DATA_BITS-1:0] regs_rdata
 );
@@ -35,6 +38,7 @@
   logic start;
   logic finish;
   logic hold_clk;
+  logic waited;
 
   // Synchronizers
   sync_cell u_ack_sync (
@@ -55,10 +59,21 @@
   assign start = reg_req & ~reg_ack & ~rif_req & ~ack_seen & ~core_in_reset & ~rst_reg;
 
   // An acknowledge is not taken while the core is seen in reset. It may come
-  // from just before the reset, and the core answers the request as stale
-  // once it leaves reset, with the read data settled again.
+  // from just before the reset, and the core answers the request again once
+  // it leaves reset, with the read data settled again: as stale, or carried
+  // out again if the access had waited for the core.
   assign finish = rif_req & ack_seen & ~core_in_reset;
 
+  // The host's access waits while the core is seen in reset. The cycle of
+  // reg_ack still belongs to the access that finishes.
+  always_ff @(posedge reg_clk) begin
+    if (rst_reg || start || !reg_req) begin
+      waited <= 1'b0;
+    end else if (core_in_reset && !reg_ack && !rif_req) begin
+      waited <= 1'b1;
+    end
+  end
+
   always_ff @(posedge reg_clk) begin
     if (rst_reg) begin
       rif_req <= 1'b0;
@@ -94,6 +109,7 @@
     rif_we <= reg_we;
     rif_addr <= reg_addr;
     rif_wdata <= reg_wdata;
+    rif_waited <= waited;
   end
 
 endmodule
