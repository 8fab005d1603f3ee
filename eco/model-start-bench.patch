--- a/tb/lal_model.sv
+++ b/tb/lal_model.sv
@@ -1166,6 +1166,45 @@
       return 1;
     endfunction
 
+    // the few bytes of a short first beat can match several places: a place is passed over where its own entry would be
+    // partly delivered, or where its lane is out and cannot join
+    function bit can_start(lal_link link, int from, int candidate);
+      logic [7:0] value;
+      logic control;
+      int lane;
+      int missing_beat;
+      int set_beat;
+      lane = lane_of(link.coding, candidate % 32);
+      missing_beat = -1;
+      for (int position = from; position < candidate; position++) begin
+        if (lane_of(link.coding, position % 32) != lane) begin
+          continue;
+        end
+        link.byte_at(position, value, control);
+        if (!control) begin
+          if (position / 32 == candidate / 32) begin
+            return 0;
+          end
+          missing_beat = position / 32;
+        end
+      end
+      if (link.lane_in[lane] && missing_beat < 0) begin
+        return 1;
+      end
+      if (missing_beat < 0) begin
+        missing_beat = link.last_missing[lane];
+      end
+      set_beat = link.last_align(lane, candidate / 32);
+      return set_beat >= 0 && missing_beat < set_beat + LATE_JOIN_LIMIT;
+    endfunction
+
+    // an out lane can be back after its last set, and its control bytes then end a packet
+    function bit may_rejoin(lal_link link, int lane, int beat);
+      int set_beat;
+      set_beat = link.last_align(lane, beat);
+      return set_beat >= 0 && link.last_missing[lane] < set_beat + LATE_JOIN_LIMIT;
+    endfunction
+
     function bit find_start(logic [255:0] data, logic [31:0] enables);
       int landing;
       int step;
@@ -1184,7 +1223,7 @@
           if (control || (candidate % 32) % step != landing || value !== data[8 * landing +: 8]) begin
             continue;
           end
-          if (!fits_at(links[index], candidate, data, enables, landing)) begin
+          if (!fits_at(links[index], candidate, data, enables, landing) || !can_start(links[index], from, candidate)) begin
             continue;
           end
           if (index != current) begin
@@ -1249,7 +1288,7 @@
           // tentatively, and a later data byte of the packet shows that the lane had left. A present lane's control
           // byte after a tentative one, with no data byte delivered between, confirms the first tentative close,
           // because the packet had already ended there and the next one can start before this byte.
-          if (closed_at < 0 && position > first_position && link.lane_in[lane]) begin
+          if (closed_at < 0 && position > first_position && (link.lane_in[lane] || may_rejoin(link, lane, position / 32))) begin
             if (link.entry_beat[lane] == position / 32 && link.entry_delivered[lane]) begin
               closed_at = tentative_position.size() > 0 ? tentative_position[0] : position;
             end else begin
