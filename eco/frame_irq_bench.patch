--- a/tb/wbe_tb.sv
+++ b/tb/wbe_tb.sv
@@ -29,6 +29,7 @@
 
   localparam logic [31:0] BUSY = 32'h0000_0001;
   localparam logic [31:0] AXI_ERROR = 32'h0000_0100;
+  localparam logic [31:0] FRAME = 32'h0000_0200;
   localparam logic [31:0] FRAME_SIZE_RESET = 32'h0300_0400;
   localparam logic [31:0] H_TIMING1_RESET = 32'h0018_0400;
   localparam logic [31:0] H_TIMING2_RESET = 32'h00A0_0088;
@@ -761,11 +762,23 @@
       fail("no tile burst in the error frame");
     check_reg(STATUS, AXI_ERROR, AXI_ERROR, "error responses given");
     wait_irq(1'b1, "AXI error enabled");
+
+    // each flag drives irq through its own enable only
+    wait_frame_start();
+    check_reg(STATUS, AXI_ERROR | FRAME, AXI_ERROR | FRAME, "AXI error and frame bits");
+    write_reg(IRQ_ENABLE, FRAME);
+    wait_irq(1'b1, "frame interrupt enabled");
+    write_reg(STATUS, FRAME);
+    check_reg(STATUS, AXI_ERROR, AXI_ERROR | FRAME, "frame bit cleared alone");
+    wait_irq(1'b0, "AXI error without its enable, frame bit clear");
+    write_reg(IRQ_ENABLE, AXI_ERROR);
+    wait_irq(1'b1, "AXI error enabled again");
     write_reg(STATUS, 32'h0);
     check_reg(STATUS, AXI_ERROR, AXI_ERROR, "written 0");
     write_reg(STATUS, AXI_ERROR);
     check_reg(STATUS, 32'h0, AXI_ERROR, "written 1 to clear");
     wait_irq(1'b0, "AXI error cleared");
+    check_reg(STATUS, 32'h0, AXI_ERROR | FRAME, "STATUS after both clears");
     wait_checked(3.0 * frame_ns());
     check_reg(STATUS, 32'h0, AXI_ERROR, "frame after the errors");
   endtask
@@ -832,7 +845,8 @@
 
     // read and write
     check_read_write(CTRL, 32'h1, 32'hFFFF_FFFF, 32'h0, "CTRL");
-    check_read_write(IRQ_ENABLE, AXI_ERROR, 32'hFFFF_FFFF, 32'h5555_5455, "IRQ_ENABLE");
+    check_read_write(IRQ_ENABLE, AXI_ERROR | FRAME, 32'hFFFF_FFFF, 32'h5555_5455, "IRQ_ENABLE");
+    check_read_write(IRQ_ENABLE, AXI_ERROR | FRAME, 32'hFFFF_FEFF, 32'hFFFF_FDFF, "IRQ_ENABLE");
     check_read_write(FRAME_SIZE, 32'h03FF_07FF, 32'hFFF0_F400, 32'h0150_02A0, "FRAME_SIZE");
     check_read_write(GRID_BASE, 32'hFFFF_FC00, 32'hFFFF_FFFF, 32'h1234_57FF, "GRID_BASE");
     check_read_write(FACE_SIZE, 32'hF, 32'hFFFF_FFF3, 32'h9, "FACE_SIZE");
@@ -961,6 +975,511 @@
     write_reg(VID_STATUS, 32'h1);
     check_reg(VID_STATUS, 32'h0, 32'h1, "written 1 to clear");
     wait_irq(1'b0, "underflow cleared");
+
+    run_frame_interrupt();
+  endtask
+
+  // FRAME INTERRUPT
+  // A 16x16 frame in exactly 1,000 pixel clocks lasts 15,384 ns, a whole
+  // number of core cycles, and the engine is idle again before each token.
+  // Every frame then starts exactly one period after the one before, and its
+  // grid row 0 request marks the start cycle from the ports. Against the PCLK
+  // edges each frame comes 4 ns later, so five frames in a row give every
+  // 4 ns step of lead between an access's setup edge and that request.
+  localparam real PERIODIC_NS = 15384.0;
+  localparam real IRQ_FOLLOW_NS = 3.0 * APB_PERIOD + 8.0;
+  localparam int ZONE_PIXELS = 128;   // lines 0 to 7, zone 0
+
+  real pclk_edge = 0.0;
+  real row_zero_at = -1.0;            // core edge of the last grid row 0 request
+  real next_start = -1.0;             // predicted request of the next frame
+  real irq_rose_at = -1.0;
+  bit irq_quiet = 1'b0;               // irq must stay low
+
+  always @(posedge PCLK)
+    pclk_edge = $realtime;
+
+  always @(posedge clk_core)
+    if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1 && m_axi_araddr === params[10])
+      row_zero_at = $realtime;
+
+  always @(posedge irq)
+    irq_rose_at = $realtime;
+
+  always @(posedge PCLK)
+    if (irq_quiet && irq !== 1'b0) begin
+      fail("irq high with no enabled status bit set");
+      irq_quiet = 1'b0;
+    end
+
+  // zone 0 pixels as shown, frame by frame
+  logic [29:0] shown [ZONE_PIXELS];
+  int shown_count = 0;
+  int shown_frames = 0;
+  bit vs_seen = 1'b0;
+
+  always @(posedge clk_pix) begin
+    if (vid_vs === 1'b1 && !vs_seen)
+      shown_count = 0;
+    vs_seen = vid_vs === 1'b1;
+    if (vid_de === 1'b1 && shown_count < ZONE_PIXELS) begin
+      shown[shown_count] = vid_rgb;
+      shown_count++;
+      if (shown_count == ZONE_PIXELS)
+        shown_frames++;
+    end
+  end
+
+  // 4 ns steps of lead
+  function automatic int lead_step(input real lead);
+    return $rtoi($floor(lead / 4.0));
+  endfunction
+
+  // the value nearest target with the given residue modulo 5
+  function automatic int step_near(input int target, input int residue);
+    int offset;
+    offset = ((residue - target) % 5 + 5) % 5;
+    return offset > 2 ? target + offset - 5 : target + offset;
+  endfunction
+
+  task automatic irq_follows(input logic level, input string what);
+    #(IRQ_FOLLOW_NS);
+    if (irq !== level)
+      fail($sformatf("%s: irq is %b %0.0f ns after the access, expected %b", what, irq, IRQ_FOLLOW_NS, level));
+  endtask
+
+  task automatic wait_row_zero(input string what);
+    real previous;
+    real deadline;
+    previous = row_zero_at;
+    deadline = $realtime + 2.0 * PERIODIC_NS;
+    while (row_zero_at == previous && $realtime < deadline)
+      @(posedge clk_core);
+    if (row_zero_at == previous)
+      fail($sformatf("%s: no grid row 0 request", what));
+  endtask
+
+  // Past the predicted frame start. A frame that must start requests grid
+  // row 0 exactly at the predicted edge.
+  task automatic pass_frame_start(input bit must_start, input string what);
+    real predicted;
+    predicted = next_start;
+    next_start += PERIODIC_NS;
+    #(predicted + 400.0 - $realtime);
+    if (must_start && (row_zero_at < predicted - 0.01 || row_zero_at > predicted + 0.01))
+      fail($sformatf("%s: grid row 0 requested at %0.1f ns, the periodic frames predict %0.1f ns",
+                     what, row_zero_at, predicted));
+  endtask
+
+  // A write whose setup phase is sampled at the PCLK edge nearest `lead` ns
+  // before `reference`, or after it for a negative lead. The bus must be idle.
+  task automatic timed_write(input logic [15:0] address, input logic [31:0] data, input real reference,
+                             input real lead, output real taken);
+    real setup_edge;
+    setup_edge = pclk_edge + APB_PERIOD * $floor((reference - lead - pclk_edge) / APB_PERIOD + 0.5);
+    if (setup_edge - APB_PERIOD + 1.0 < $realtime)
+      fail($sformatf("write to %h for a lead of %0.1f ns scheduled too late", address, lead));
+    else
+      #(setup_edge - APB_PERIOD + 1.0 - $realtime);
+    taken = reference - setup_edge;
+    write_reg(address, data);
+  endtask
+
+  task automatic start_periodic_frames();
+    if (core_period != 8.0) begin
+      fail("the periodic frames need the 8 ns core clock");
+      finish_run();
+    end
+    write_reg(VID_IRQ_ENABLE, 32'h0);
+    write_reg(FRAME_SIZE, 32'h0010_0010);
+    write_reg(H_TIMING1, 32'h0008_0010);
+    write_reg(H_TIMING2, 32'h0008_0008);
+    write_reg(V_TIMING1, 32'h0001_0010);
+    write_reg(V_TIMING2, 32'h0006_0002);
+    u_memory.width = 16;
+    enable_engine();
+    display_on();
+
+    // the display-on token comes at once, the timing's own one period later
+    wait_row_zero("display turned on");
+    wait_row_zero("first periodic frame");
+    next_start = row_zero_at + PERIODIC_NS;
+    pass_frame_start(1'b1, "second periodic frame");
+  endtask
+
+  // The frame bit's own clear, then FRAME_COUNT
+  task automatic clear_frame_bit(output logic [31:0] count);
+    write_reg(STATUS, FRAME);
+    check_reg(STATUS, 32'h0, FRAME, "frame bit written 1 to clear");
+    read_reg(FRAME_COUNT, count);
+  endtask
+
+  // Clearing writes raced against frame starts. A write that clears
+  // CTRL.enable still lets a frame start in its own cycle, since the frame
+  // takes the value from before the write, and one cycle earlier it stops
+  // the frame. The largest lead at which the frame still starts is therefore
+  // the write landing in the start cycle, and so is the lead one step
+  // smaller, because two steps make one core cycle. A clear of STATUS.frame
+  // at either of these leads meets the frame start in its cycle and must
+  // leave the bit set.
+  task automatic frame_race(output int top);
+    int started [int];
+    int kept [int];
+    int low;
+    int high;
+    int residue;
+    int step;
+    int wanted;
+    bit resolved;
+    bit enable_trial;
+    logic [31:0] count;
+    logic [31:0] count_after;
+    logic [31:0] status;
+    real taken;
+
+    low = -1000;
+    high = 1000;
+    top = 0;
+    clear_frame_bit(count);
+    for (int frame = 0; frame < 30; frame++) begin
+      residue = ((lead_step(next_start - pclk_edge) % 5) + 5) % 5;
+      resolved = high - low == 1;
+
+      // the bracket first, then the clears around its top
+      enable_trial = 1'b0;
+      if (!resolved) begin
+        wanted = low < -999 ? (high > 999 ? 25 : high - 12) : (high > 999 ? low + 12 : (low + high) / 2);
+        step = step_near(wanted, residue);
+        enable_trial = step > low && step < high;
+      end else begin
+        top = low;
+        step = step_near(top - 1, residue);
+        if (kept.exists(step) || step > top + 1 || step < top - 2) begin
+          enable_trial = 1'b1;
+          step = step_near(top - 4, residue);
+        end
+      end
+      if (resolved && kept.exists(top - 2) && kept.exists(top - 1) && kept.exists(top) && kept.exists(top + 1))
+        break;
+
+      timed_write(enable_trial ? CTRL : STATUS, enable_trial ? 32'h0 : FRAME, next_start, 4.0 * step + 2.0, taken);
+      if (lead_step(taken) != step)
+        fail($sformatf("write placed %0.1f ns ahead of the frame start, %0d ns wanted", taken, 4 * step + 2));
+      pass_frame_start(!enable_trial, "frame race");
+      read_reg(STATUS, status);
+      read_reg(FRAME_COUNT, count_after);
+
+      if (enable_trial) begin
+        started[step] = count_after == count + 1;
+        if (count_after != count && count_after != count + 1)
+          fail($sformatf("FRAME_COUNT went from %0d to %0d over one token", count, count_after));
+        if (status[9] != started[step])
+          fail($sformatf("frame bit %b after a token with FRAME_COUNT from %0d to %0d (CTRL.enable cleared %0.1f ns ahead)",
+                         status[9], count, count_after, taken));
+        if (started[step] && step > low)
+          low = step;
+        if (!started[step] && step < high)
+          high = step;
+        $display("apb: CTRL.enable cleared %0.1f ns ahead of the frame start, frame %s", taken,
+                 pick(started[step], "started", "not started"));
+
+        // enabling again keeps the bit and clears FRAME_COUNT
+        write_reg(CTRL, 32'h1);
+        check_reg(STATUS, status & FRAME, FRAME, "frame bit once the engine is enabled again");
+        check_reg(FRAME_COUNT, 32'h0, '1, "FRAME_COUNT once the engine is enabled again");
+      end else begin
+        kept[step] = status[9];
+        if (count_after != count + 1)
+          fail($sformatf("FRAME_COUNT went from %0d to %0d over a token with the engine enabled", count, count_after));
+        $display("apb: STATUS.frame cleared %0.1f ns ahead of the frame start, bit %b", taken, status[9]);
+      end
+      clear_frame_bit(count);
+    end
+
+    // one start cycle for every trial
+    if (high - low != 1) begin
+      fail($sformatf("frame start cycle not bracketed (enable clears started up to lead step %0d, stopped from %0d)",
+                     low, high));
+      return;
+    end
+    $display("apb: writes set up %0d and %0d ns ahead of the grid row 0 request land in the frame start's cycle",
+             4 * top - 1, 4 * top + 3);
+    foreach (started[index])
+      if (started[index] != (index <= top))
+        fail($sformatf("CTRL.enable cleared at lead step %0d: frame %s, against the start cycle found at step %0d",
+                       index, pick(started[index], "started", "not started"), top));
+    foreach (kept[index])
+      if (kept[index] != (index >= top - 1))
+        fail($sformatf("STATUS.frame cleared %0d ns ahead of the frame start%s: bit %0d, expected %0d", 4 * index + 3,
+                       pick(index == top || index == top - 1, " in its own cycle", ""), kept[index], index >= top - 1));
+    for (int index = top - 2; index <= top + 1; index++)
+      if (!kept.exists(index))
+        fail($sformatf("no clear of STATUS.frame at lead step %0d", index));
+  endtask
+
+  // irq with and without IRQ_ENABLE.frame, and the bit while the engine is
+  // disabled. A frame starts no earlier than a write that lands in its cycle
+  // is set up, and the interrupt follows within the crossing's bound.
+  task automatic frame_irq(input int top);
+    logic [31:0] count;
+    real predicted;
+    real rose_before;
+
+    clear_frame_bit(count);
+    write_reg(IRQ_ENABLE, AXI_ERROR | FRAME);
+    irq_follows(1'b0, "frame interrupt enabled with the bit clear");
+    predicted = next_start;
+    rose_before = irq_rose_at;
+    pass_frame_start(1'b1, "frame interrupt");
+    if (irq_rose_at == rose_before)
+      fail("irq did not rise at the frame start");
+    else if (irq_rose_at < predicted - 4.0 * (top + 1) || irq_rose_at > predicted + IRQ_FOLLOW_NS)
+      fail($sformatf("irq rose %0.1f ns from the grid row 0 request, within %0d ns before and %0.0f ns after expected",
+                     irq_rose_at - predicted, 4 * (top + 1), IRQ_FOLLOW_NS));
+    check_reg(STATUS, FRAME, FRAME, "frame bit at a frame start");
+    check_reg(FRAME_COUNT, count + 1, '1, "FRAME_COUNT at a frame start");
+
+    // the clear takes irq down
+    if (irq !== 1'b1)
+      fail("irq low before the frame bit's clear");
+    write_reg(STATUS, FRAME);
+    irq_follows(1'b0, "frame bit cleared");
+    check_reg(STATUS, 32'h0, FRAME, "frame bit cleared with its interrupt enabled");
+
+    // writes of 0 to the bit leave it, and so does the enable's own change
+    pass_frame_start(1'b1, "frame interrupt");
+    if (irq !== 1'b1)
+      fail("irq low after a frame start with the frame interrupt enabled");
+    write_reg(STATUS, 32'h0);
+    write_reg(STATUS, ~FRAME);
+    check_reg(STATUS, FRAME, AXI_ERROR | FRAME, "frame bit written 0");
+    if (irq !== 1'b1)
+      fail("irq low after writes of 0 to the frame bit");
+    write_reg(IRQ_ENABLE, AXI_ERROR);
+    irq_follows(1'b0, "frame interrupt disabled with the bit set");
+    write_reg(IRQ_ENABLE, FRAME);
+    irq_follows(1'b1, "frame interrupt enabled with the bit set");
+
+    // no frame start while the engine is disabled, and the bit stays set
+    write_reg(CTRL, 32'h0);
+    read_reg(FRAME_COUNT, count);
+    pass_frame_start(1'b0, "engine disabled");
+    check_reg(STATUS, FRAME, FRAME, "frame bit over a token with the engine disabled");
+    check_reg(FRAME_COUNT, count, '1, "FRAME_COUNT over a token with the engine disabled");
+    if (irq !== 1'b1)
+      fail("irq low over a token with the engine disabled");
+    write_reg(CTRL, 32'h1);
+    check_reg(STATUS, FRAME, FRAME, "frame bit once the engine is enabled again");
+    write_reg(IRQ_ENABLE, AXI_ERROR);
+    irq_follows(1'b0, "frame interrupt disabled");
+    pass_frame_start(1'b1, "engine enabled again");
+    check_reg(FRAME_COUNT, 32'h1, '1, "FRAME_COUNT at the first frame start after enabling");
+  endtask
+
+  // Zone 0 holds lines 0 to 7 of the 16x16 frame. With its matrix at zero
+  // every pixel of the zone shows its offsets through the curves alone, so
+  // an offset write shows exactly which pixel took it first. A pixel takes
+  // all its entries in one matrix stage, so a coefficient write landing in
+  // the same cycle must split the zone at the same pixel.
+  task automatic zone_split(input logic [29:0] old_value, input logic [29:0] new_values [ZONE_PIXELS],
+                            input string what, output int earliest, output int latest);
+    earliest = 0;
+    latest = ZONE_PIXELS;
+    for (int pixel = 0; pixel < ZONE_PIXELS; pixel++) begin
+      if (shown[pixel] !== old_value && shown[pixel] !== new_values[pixel])
+        fail($sformatf("%s: zone 0 pixel %0d shows %h, neither old %h nor new %h", what, pixel, shown[pixel],
+                       old_value, new_values[pixel]));
+      else if (new_values[pixel] !== old_value && shown[pixel] === old_value)
+        earliest = pixel + 1;
+      else if (new_values[pixel] !== old_value && latest == ZONE_PIXELS)
+        latest = pixel;
+    end
+    if (earliest > latest)
+      fail($sformatf("%s: old values after new ones in zone 0 (old up to pixel %0d, new from %0d)", what,
+                     earliest - 1, latest));
+  endtask
+
+  task automatic wait_shown(input int count, input string what);
+    real deadline;
+    deadline = $realtime + 2.0 * PERIODIC_NS;
+    while (shown_frames < count && $realtime < deadline)
+      @(posedge clk_pix);
+    if (shown_frames < count)
+      fail($sformatf("%s: zone 0 not shown", what));
+  endtask
+
+  // one frame with a zone 0 entry written `lead` ns after its start, then
+  // the entry back to 0 once the zone has been shown
+  task automatic zone_write(input int entry, input logic [11:0] value, input real lead, input string what,
+                            output real taken);
+    int frames_before;
+    real start;
+    start = next_start;
+    if (lead > 0.0)
+      timed_write(color_address(0, entry), {20'd0, value}, start, lead, taken);
+    pass_frame_start(1'b1, what);
+    frames_before = shown_frames;
+    if (lead <= 0.0)
+      timed_write(color_address(0, entry), {20'd0, value}, start, lead, taken);
+    wait_shown(frames_before + 1, what);
+    if ($realtime > next_start - 2000.0)
+      fail($sformatf("%s: zone 0 shown too late to restore it before the next frame", what));
+    write_reg(color_address(0, entry), 32'h0);
+  endtask
+
+  task automatic colour_timing();
+    logic [29:0] old_value;
+    logic [29:0] coefficient_new [ZONE_PIXELS];
+    logic [29:0] offset_new [ZONE_PIXELS];
+    int offset_first [int];
+    int coefficient_earliest [int];
+    int coefficient_latest [int];
+    int frames_before;
+    int visible;
+    int earliest;
+    int latest;
+    int residue;
+    int step;
+    int centre;
+    real lead;
+    real taken;
+
+    // Stopping the checker's timing keeps the memory on one texel pattern,
+    // so that frames with a coefficient change can be compared.
+    u_checker.stop_timing();
+
+    // zone 0 at zero, then each change for a whole frame
+    for (int entry = 0; entry < 12; entry++)
+      write_reg(color_address(0, entry), 32'h0);
+    pass_frame_start(1'b1, "zone 0 at zero");
+    frames_before = shown_frames;
+    wait_shown(frames_before + 1, "zone 0 at zero");
+    old_value = shown[0];
+    foreach (shown[pixel])
+      if (shown[pixel] !== old_value)
+        fail($sformatf("zone 0 at zero: pixel %0d shows %h, pixel 0 %h", pixel, shown[pixel], old_value));
+    zone_write(0, 12'd2047, 3000.0, "coefficient for a whole frame", taken);
+    coefficient_new = shown;
+    zone_write(9, 12'd1024, 3000.0, "offset for a whole frame", taken);
+    offset_new = shown;
+    visible = 0;
+    foreach (shown[pixel]) begin
+      if (offset_new[pixel] === old_value || offset_new[pixel] !== offset_new[0])
+        fail($sformatf("offset change: pixel %0d shows %h, at zero %h", pixel, offset_new[pixel], old_value));
+      if (coefficient_new[pixel] !== old_value)
+        visible++;
+    end
+    $display("apb: coefficient change visible on %0d of %0d zone 0 pixels", visible, ZONE_PIXELS);
+
+    // an offset write that splits the zone near its middle
+    lead = -2500.0;
+    for (int attempt = 0; attempt < 4; attempt++) begin
+      zone_write(9, 12'd1024, lead, "offset write in a frame", taken);
+      zone_split(old_value, offset_new, "offset write in a frame", earliest, latest);
+      $display("apb: offset written %0.1f ns after the frame start, taken from zone 0 pixel %0d", -taken, latest);
+      offset_first[lead_step(taken)] = latest;
+      if (latest >= 16 && latest <= ZONE_PIXELS - 16)
+        break;
+      lead = taken - 16.0 * (ZONE_PIXELS / 2 - latest);
+    end
+    centre = lead_step(taken);
+
+    // both kinds of write at four steps, two core cycles
+    for (int frame = 0; frame < 12; frame++) begin
+      if (offset_first.exists(centre - 1) && offset_first.exists(centre) && offset_first.exists(centre + 1) &&
+          offset_first.exists(centre + 2) && coefficient_earliest.size() == 4)
+        break;
+      residue = ((lead_step(next_start - pclk_edge) % 5) + 5) % 5;
+      step = step_near(centre, residue);
+      taken = 4.0 * step + 2.0;
+      if (step < centre - 1 || (offset_first.exists(step) && coefficient_earliest.exists(step))) begin
+        pass_frame_start(1'b1, "colour timing");
+      end else if (!offset_first.exists(step)) begin
+        zone_write(9, 12'd1024, 4.0 * step + 2.0, "offset write in a frame", taken);
+        zone_split(old_value, offset_new, "offset write in a frame", earliest, latest);
+        offset_first[step] = latest;
+      end else if (!coefficient_earliest.exists(step)) begin
+        zone_write(0, 12'd2047, 4.0 * step + 2.0, "coefficient write in a frame", taken);
+        zone_split(old_value, coefficient_new, "coefficient write in a frame", earliest, latest);
+        coefficient_earliest[step] = earliest;
+        coefficient_latest[step] = latest;
+      end
+      if (lead_step(taken) != step)
+        fail($sformatf("colour write placed %0.1f ns after the frame start, %0d ns wanted", -taken, -4 * step - 2));
+    end
+
+    for (int index = centre - 1; index <= centre + 2; index++) begin
+      if (!offset_first.exists(index) || !coefficient_earliest.exists(index)) begin
+        fail($sformatf("no pair of colour writes at lead step %0d", index));
+        continue;
+      end
+      $display("apb: colour writes %0d ns after the frame start: offset from zone 0 pixel %0d, coefficient from %0d to %0d",
+               -4 * index - 3, offset_first[index], coefficient_earliest[index], coefficient_latest[index]);
+      if (offset_first[index] < coefficient_earliest[index] || offset_first[index] > coefficient_latest[index])
+        fail($sformatf("colour writes landing in one cycle split zone 0 at pixel %0d (offset) and %0d to %0d (coefficient)",
+                       offset_first[index], coefficient_earliest[index], coefficient_latest[index]));
+    end
+  endtask
+
+  // Reads with both frame bits set and with both clear must differ only in
+  // STATUS and IRQ_ENABLE, also at the words that share their low address
+  // bits in other pages.
+  task automatic frame_bit_isolation();
+    logic [15:0] addresses [29];
+    logic [31:0] with_bits [29];
+    logic [15:0] unmapped [8];
+    logic [31:0] data;
+
+    write_reg(FACE_BASE0 + 16'h14, 32'h0000_0200);
+    write_reg(color_address(0, 1), 32'h1FF);
+    write_reg(color_address(0, 2), 32'h200);
+    write_reg(color_address(4, 1), 32'hDFF);
+    write_reg(color_address(4, 2), 32'hA00);
+    addresses = '{CTRL, FRAME_SIZE, GRID_BASE, FACE_SIZE, FACE_BASE0, FACE_BASE0 + 16'h4, FACE_BASE0 + 16'h8,
+                  FACE_BASE0 + 16'hC, FACE_BASE0 + 16'h10, FACE_BASE0 + 16'h14, BAND_CYCLES, BAND_CYCLES_MAX,
+                  FILL_COUNT, FRAME_COUNT, color_address(0, 1), color_address(0, 2), color_address(4, 1),
+                  color_address(4, 2), curve_address(0, 1), curve_address(1, 2), curve_address(2, 1),
+                  VID_CTRL, VID_STATUS, VID_IRQ_ENABLE, FIFO_LOW_WATER, H_TIMING1, H_TIMING2, V_TIMING1, V_TIMING2};
+    unmapped = '{16'h0018, 16'h001C, 16'h0038, 16'h0050, 16'h0084, 16'h0108, 16'h0430, 16'h0438};
+
+    check_reg(STATUS, FRAME, '1, "STATUS with the frame bit set and the engine idle");
+    write_reg(IRQ_ENABLE, AXI_ERROR | FRAME);
+    check_reg(IRQ_ENABLE, AXI_ERROR | FRAME, '1, "IRQ_ENABLE with both bits set");
+    foreach (addresses[i])
+      read_reg(addresses[i], with_bits[i]);
+    check_reg(FACE_BASE0 + 16'h14, 32'h0000_0200, '1, "FACE_BASE5 with the frame bits set");
+    check_reg(color_address(0, 1), 32'h1FF, '1, "COLOR with the frame bits set");
+    check_reg(color_address(0, 2), 32'h200, '1, "COLOR with the frame bits set");
+    foreach (unmapped[i])
+      expect_refused(1'b0, unmapped[i], 32'h0, "unmapped read with the frame bits set");
+
+    write_reg(STATUS, FRAME);
+    write_reg(IRQ_ENABLE, 32'h0);
+    check_reg(STATUS, 32'h0, '1, "STATUS with the frame bit clear");
+    check_reg(IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE with both bits clear");
+    foreach (addresses[i]) begin
+      read_reg(addresses[i], data);
+      if (data != with_bits[i])
+        fail($sformatf("%h reads %h with the frame bits set and %h with them clear", addresses[i], with_bits[i], data));
+    end
+    write_reg(FACE_BASE0 + 16'h14, params[9]);
+  endtask
+
+  task automatic run_frame_interrupt();
+    int top;
+    write_reg(IRQ_ENABLE, AXI_ERROR);
+    irq_quiet = 1'b1;
+    start_periodic_frames();
+    frame_race(top);
+    irq_quiet = 1'b0;
+    frame_irq(top);
+    colour_timing();
+
+    // idle with the frame bit set
+    write_reg(CTRL, 32'h0);
+    wait_idle(20000.0);
+    display_off();
+    frame_bit_isolation();
   endtask
 
   // RESETS
@@ -1177,6 +1696,48 @@
     check_reg(VID_CTRL, 32'h1, '1, "VID_CTRL after the shortest APB reset");
   endtask
 
+  // core_rst_n for exactly its minimum length in mid-frame with the frame bit
+  // and its interrupt set, then IRQ_ENABLE written in the first PCLK cycle
+  // after the release
+  task automatic frame_core_reset();
+    logic [31:0] unused;
+    bit error;
+
+    write_reg(IRQ_ENABLE, FRAME);
+    wait_mid_traffic();
+    check_reg(STATUS, FRAME, FRAME, "frame bit before the core reset");
+    wait_irq(1'b1, "frame interrupt before the core reset");
+    $display("reset_core: core reset on line %0d with the frame interrupt raised", u_checker.line);
+    @(posedge PCLK);
+    #1;
+    core_rst_n = 1'b0;
+    u_checker.expect_black(3);
+    #(CORE_RESET_NS);
+    core_rst_n = 1'b1;
+    access(1'b1, IRQ_ENABLE, FRAME, unused, error);
+    $display("reset_core: IRQ_ENABLE write in the first cycle after the core reset %s", pick(error, "refused", "accepted"));
+    if (irq !== 1'b0)
+      fail("irq high after a core reset cleared the frame bit");
+    irq_quiet = 1'b1;
+    repeat (4) @(posedge PCLK);
+    check_reg(IRQ_ENABLE, error ? 32'h0 : FRAME, '1, "IRQ_ENABLE written just after the core reset");
+    check_reg(STATUS, 32'h0, '1, "STATUS after a core reset in mid-frame");
+    check_reg(FRAME_COUNT, 32'h0, '1, "FRAME_COUNT after a core reset in mid-frame");
+
+    // the first frame start after enabling sets the bit again
+    configure_core_registers();
+    write_reg(IRQ_ENABLE, FRAME);
+    enable_engine();
+    u_checker.arm_at_frame_end(1, EXACT, 1'b0);
+    wait_frame_end();
+    irq_quiet = 1'b0;
+    wait_frame_start();
+    check_reg(STATUS, FRAME, FRAME, "frame bit at the first frame start after the core reset");
+    check_reg(FRAME_COUNT, 32'h1, '1, "FRAME_COUNT at the first frame start after the core reset");
+    wait_irq(1'b1, "frame interrupt after the core reset");
+    wait_checked(4.0 * frame_ns());
+  endtask
+
   task automatic run_reset_core();
     real asserted_at;
     logic [31:0] timing;
@@ -1222,6 +1783,7 @@
     // going back to idle after the transfer
     shortest_core_reset(70.0, 1'b0);
     shortest_core_reset(-2.0, 1'b1);
+    frame_core_reset();
   endtask
 
   task automatic run_reset_pix();
