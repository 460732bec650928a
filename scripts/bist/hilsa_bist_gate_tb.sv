module hilsa_bist_gate_tb;

  localparam real CORE_PERIOD = 8.7;
  localparam real HCLK_PERIOD = 20.0;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_BIST_CTRL = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_BIST_FAIL = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h485A_0100;
  localparam int STATUS_IDLE = 2;
  localparam int STATUS_BIST_BUSY = 3;
  localparam int STATUS_BIST_DONE = 4;
  localparam int STATUS_BIST_REFUSED = 5;
  localparam int STATUS_BIST_FAIL = 6;
  localparam int STATUS_CLEARING = 7;
  localparam int POLL_GAP = 25;

  logic         clk_core = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [31:0]  hwdata = '0;

  wire          span_ready;
  wire          pix_valid;
  wire  [95:0]  pix_data;
  wire          pix_eol;
  wire  [10:0]  pix_line;
  wire          hreadyout;
  wire  [31:0]  hrdata;
  wire          hresp;
  wire  [8:0]   scan_out;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #3.3;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  hilsa_zb dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .span_valid (1'b0),
    .span_ready (span_ready),
    .span_data  (192'h0),
    .pix_valid  (pix_valid),
    .pix_ready  (1'b0),
    .pix_data   (pix_data),
    .pix_eol    (pix_eol),
    .pix_line   (pix_line),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (3'b010),
    .hburst     (3'b000),
    .hprot      (4'b0011),
    .hwdata     (hwdata),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (9'h0),
    .scan_out   (scan_out)
  );

  // ahb transfers
  // read data are taken in the middle of the data phase, since the slave has no wait states
  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    @(posedge hclk);
    #1;
    hwdata = '0;
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    @(negedge hclk);
    data = hrdata;
  endtask

  function automatic bit status_idle(logic [31:0] status);
    return status[STATUS_IDLE] && !status[STATUS_CLEARING] && !status[STATUS_BIST_BUSY];
  endfunction

  initial begin
    logic [31:0] status;
    logic [31:0] fails;
    logic [31:0] id;
    logic [31:0] id_expected = ID_VALUE;
    logic [13:0] expected = 14'h0;
    int sets = 3;
    int wait_us = 1000;
    int polls;
    realtime started;
    string problem = "";

    void'($value$plusargs("expect_fail=%h", expected));
    void'($value$plusargs("sets=%d", sets));
    void'($value$plusargs("wait_us=%d", wait_us));
    void'($value$plusargs("id=%h", id_expected));
    $display("BIST sets %0d, expected BIST_FAIL %04h, time-out %0d us", sets, expected, wait_us);

    // both resets, released once their minimum lengths have passed
    repeat (4)
      @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;

    ahb_read(REG_ID, id);
    if (id !== id_expected)
      problem = $sformatf("ID reads %08h, expected %08h", id, id_expected);

    // the clear after reset must end first
    polls = 0;
    do begin
      repeat (POLL_GAP)
        @(posedge hclk);
      ahb_read(REG_STATUS, status);
      polls++;
    end while (problem == "" && !status_idle(status) && polls * POLL_GAP * HCLK_PERIOD < wait_us * 1000.0);
    if (problem == "" && !status_idle(status))
      problem = $sformatf("time-out after reset, STATUS %08h", status);

    // start and wait for done
    if (problem == "") begin
      $display("BIST start at %0.1f ns, STATUS %08h", $realtime, status);
      started = $realtime;
      ahb_write(REG_BIST_CTRL, {29'h0, sets[1:0], 1'b1});
      polls = 0;
      do begin
        repeat (POLL_GAP)
          @(posedge hclk);
        ahb_read(REG_STATUS, status);
        polls++;
      end while ((status[STATUS_BIST_BUSY] || !status[STATUS_BIST_DONE]) && !status[STATUS_BIST_REFUSED]
                 && $realtime - started < wait_us * 1000.0);
      $display("BIST status %08h after %0.1f us", status, ($realtime - started) / 1000.0);
      ahb_read(REG_BIST_FAIL, fails);
      $display("BIST fail bits %04h", fails[13:0]);
      if (status[STATUS_BIST_REFUSED])
        problem = $sformatf("start refused, STATUS %08h", status);
      else if (status[STATUS_BIST_BUSY] || !status[STATUS_BIST_DONE])
        problem = $sformatf("time-out after %0d us, STATUS %08h", wait_us, status);
      else if (status[STATUS_BIST_FAIL] != (expected != 0))
        problem = $sformatf("STATUS %08h, expected bist_fail %0b", status, expected != 0);
      else if (fails !== {18'h0, expected})
        problem = $sformatf("BIST_FAIL %08h, expected %08h", fails, {18'h0, expected});
    end

    // the clear that follows must end too
    if (problem == "") begin
      polls = 0;
      do begin
        repeat (POLL_GAP)
          @(posedge hclk);
        ahb_read(REG_STATUS, status);
        polls++;
      end while (!status_idle(status) && polls < 100);
      if (!status_idle(status))
        problem = $sformatf("no idle after the clear, STATUS %08h", status);
      else
        $display("BIST idle again at %0.1f ns, STATUS %08h", $realtime, status);
    end

    if (problem == "")
      $display("BIST PASS");
    else
      $display("BIST FAIL: %s", problem);
    $finish;
  end

endmodule
