// ============================================================================
// scoreboard.sv
// Expected frames, egress checks and accounting
// ============================================================================

`timescale 1ns/1ps

package scoreboard_pkg;

  import frame_pkg::*;

  class scoreboard;
    frame    sent_frames [int];
    int      last_ident  [int];
    int      errors          = 0;
    int      shown_errors    = 0;
    string   first_error     = "";
    int      good_seen       = 0;
    int      stomped_seen    = 0;
    int      truncated_seen  = 0;
    bit      allow_stomp     = 1'b0;
    bit      allow_truncated = 1'b0;

    // ========================================================================
    // Reporting
    // ========================================================================

    function void error(string message);
      errors++;
      if (first_error == "") first_error = message;
      if (shown_errors < 40) begin
        $display("ERROR %0.1f ns: %s", $realtime, message);
        shown_errors++;
      end
    endfunction

    function void add(frame sent);
      sent_frames[sent.ident] = sent;
    endfunction

    function void clear();
      sent_frames.delete();
      last_ident.delete();
    endfunction

    // ========================================================================
    // Egress check
    // ========================================================================

    function void receive(int egress, byte unsigned data[$], realtime start_time,
                          realtime end_time);
      int   ident = frame_ident(data);
      int   flow;
      frame expected;
      bit   known = ident >= 0 && sent_frames.exists(ident);

      if (known) expected = sent_frames[ident];

      if (fcs_good(data)) begin
        good_seen++;
        if (!known) begin
          error($sformatf("port %0d sent a frame with a good FCS that was never sent (ident %0d, %0d bytes)",
                          egress, ident, data.size()));
          return;
        end
        if (data != expected.data) begin
          error($sformatf("port %0d sent ident %0d with a good FCS over wrong data (%0d bytes, %0d expected)",
                          egress, ident, data.size(), expected.data.size()));
          return;
        end
        if (!expected.good_mask[egress]) begin
          error($sformatf("ident %0d from port %0d left on port %0d, expected mask %02h",
                          ident, expected.ingress, egress, expected.good_mask));
          return;
        end
        if (expected.received_mask[egress]) begin
          error($sformatf("ident %0d left port %0d twice", ident, egress));
          return;
        end
        flow = ((expected.ingress * 8 + egress) * 2 + expected.traffic_class) * 4 + expected.queue;
        if (last_ident.exists(flow) && last_ident[flow] > ident) begin
          error($sformatf("port %0d sent ident %0d after ident %0d of the same flow from port %0d",
                          egress, ident, last_ident[flow], expected.ingress));
        end
        last_ident[flow] = ident;
        expected.received_mask[egress] = 1'b1;
        expected.tx_start[egress] = start_time;
        expected.tx_end[egress] = end_time;
        return;
      end

      if (fcs_stomped(data)) begin
        stomped_seen++;
        if (known && (data.size() > expected.data.size() || data.size() < 18)) begin
          error($sformatf("port %0d sent a stomped frame of %0d bytes for ident %0d of %0d bytes",
                          egress, data.size(), ident, expected.data.size()));
          return;
        end
        if (known) begin
          for (int index = 0; index < data.size() - 4; index++) begin
            if (data[index] != expected.data[index]) begin
              error($sformatf("port %0d sent stomped ident %0d with wrong data at byte %0d",
                              egress, ident, index));
              return;
            end
          end
        end
        if (known && expected.stomp_mask[egress]) begin
          expected.stomped_mask[egress] = 1'b1;
          expected.tx_start[egress] = start_time;
          return;
        end
        if (allow_stomp) begin
          if (known) expected.stomped_mask[egress] = 1'b1;
          return;
        end
        error($sformatf("port %0d sent a stomped frame (ident %0d, %0d bytes) where none was expected",
                        egress, ident, data.size()));
        return;
      end

      truncated_seen++;
      if (!allow_truncated) begin
        error($sformatf("port %0d sent a frame with a bad FCS (ident %0d, %0d bytes)",
                        egress, ident, data.size()));
      end
    endfunction

    // ========================================================================
    // Accounting
    // ========================================================================

    // Frames sent on a port whose copies went missing where that was allowed
    function int missing_optional(int ingress);
      int count = 0;
      foreach (sent_frames[ident]) begin
        frame item = sent_frames[ident];
        if (item.ingress == ingress && item.sent
            && ((item.good_mask & ~item.received_mask & ~item.stomped_mask) != 0)) begin
          count++;
        end
      end
      return count;
    endfunction

    function int missing_copies(int egress);
      int count = 0;
      foreach (sent_frames[ident]) begin
        frame item = sent_frames[ident];
        if (item.sent && item.good_mask[egress] && !item.received_mask[egress]
            && !item.stomped_mask[egress]) begin
          count++;
        end
      end
      return count;
    endfunction

    function int received_copies(int egress);
      int count = 0;
      foreach (sent_frames[ident]) begin
        if (sent_frames[ident].received_mask[egress]) count++;
      end
      return count;
    endfunction

    // Every frame sent is received, stomped where allowed, or allowed to be lost
    function void account(string step);
      foreach (sent_frames[ident]) begin
        frame       item = sent_frames[ident];
        logic [7:0] missing;
        if (!item.sent) begin
          error($sformatf("%s: ident %0d was queued on port %0d but never sent", step, ident,
                          item.ingress));
          continue;
        end
        missing = item.good_mask & ~item.received_mask & ~item.optional_mask;
        missing = missing & ~(item.stomped_mask & item.stomp_mask);
        if (missing != 0) begin
          error($sformatf("%s: ident %0d from port %0d lost on ports %02h (mask %02h, stomped %02h)",
                          step, ident, item.ingress, missing, item.good_mask, item.stomped_mask));
        end
        if ((item.stomp_mask & ~item.stomped_mask & ~item.optional_mask) != 0) begin
          error($sformatf("%s: ident %0d from port %0d expected stomped on ports %02h, seen %02h",
                          step, ident, item.ingress, item.stomp_mask, item.stomped_mask));
        end
      end
    endfunction
  endclass

  scoreboard board = new();

endpackage
