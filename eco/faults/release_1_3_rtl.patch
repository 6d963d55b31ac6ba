deliberate test bug: release 1.3's STATUS.TRANSFER read path, which shows only cfg_req and
the synchronized cfg_ack, put back into the release 1.4 RTL copy; the bench run transfer_rule
must fail on it
--- a/build/metal/rtl/acq_ahb_regs.sv
+++ b/build/metal/rtl/acq_ahb_regs.sv
@@ -398,15 +398,8 @@
         read_data[0] = enable_q;
       end
       ADDR_STATUS: begin
-        // TRANSFER covers a commit from the data phase after its own until
-        // the engine has loaded the set that it copied: the commit waits to
-        // be copied (commit_pending_q), the copy waits to raise its request
-        // (transfer_due_q), the request waits for the acknowledge
-        // (cfg_req_q), and the acknowledge, raised with the load, waits to
-        // fall (cfg_ack_sync). Each term rises at the edge where the one
-        // before it falls, so the four leave no gap.
         read_data[0] = committed_q;
-        read_data[1] = commit_pending_q | transfer_due_q | cfg_req_q | cfg_ack_sync;
+        read_data[1] = cfg_req_q | cfg_ack_sync;
         read_data[2] = ~engine_running;
         read_data[3] = configured_q & engine_running;
       end
