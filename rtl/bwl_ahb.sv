// AHB-Lite slave and register file

module bwl_ahb #(
  parameter int TAPS = 16,
  localparam int NB = (TAPS + 3) / 4
) (
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             hsel,
  input  logic [11:0]      haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]       htrans,
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic [31:0]      hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic             hready,
  output logic [31:0]      hrdata,
  output logic             hreadyout,
  output logic             hresp,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic             switch_ack,
  output logic             switch_request,
  output logic             shadow_load,
  output logic [NB-1:0]    sram_ce,
  output logic [NB-1:0]    sram_we,
  output logic [5:0]       sram_addr,
  output logic [27:0]      sram_wdata,
  input  logic [28*NB-1:0] sram_rdata
);

  localparam logic [31:0] ID_VALUE = {16'h4257, 8'h01, 8'(TAPS)};

  logic        clk_reset;
  logic        power_up;
  logic        ack_synced;
  logic        transfer;
  logic        address_clk;
  logic        is_id;
  logic        is_ctrl;
  logic        is_status;
  logic        is_coef;
  logic        is_word;
  logic        access_error;
  logic        bus_ready;
  logic        bus_error;
  logic        bus_register_read;
  logic        bus_coef_read;
  logic        bus_coef_data;
  logic        bus_coef_write;
  logic [8:0]  bus_address;
  logic [2:0]  bus_bank;
  logic [5:0]  bus_index;
  logic        ctrl_capture;
  logic        ctrl_take;
  logic        ctrl_shadow_load;
  logic        ctrl_request_ready;
  logic        ctrl_clk;
  logic [5:0]  ctrl_response;
  logic        switch_release;
  logic        switch_redo;
  logic        switch_complete;
  logic        redo_start;
  logic        sequence_busy;
  logic        status_pending;
  logic        status_loaded;
  logic        status_clk;
  logic [5:0]  status_active;
  logic [27:0] coef_data;
  logic [31:0] register_data;

  // Sample clock reset state, set at once by rst_n and retimed to hclk
  bwl_reset_sync u_clk_reset_sync (
    .clk       (hclk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (clk_reset)
  );

  // Treat both resets together as power-up
  assign power_up = ~hresetn & clk_reset;

  // Synchronize the acknowledge
  bwl_sync u_ack_sync (
    .clk      (hclk),
    .data_in  (switch_ack),
    .data_out (ack_synced)
  );

  // Decode the address phase
  assign transfer = hresetn & hsel & htrans[1] & hready;
  assign is_id = haddr[11:2] == 10'd0;
  assign is_ctrl = haddr[11:2] == 10'd1;
  assign is_status = haddr[11:2] == 10'd2;
  assign is_coef = haddr[11] & (32'(haddr[10:8]) < NB);
  assign is_word = (hsize == 3'b010) & (haddr[1:0] == 2'b00);

  // Refuse other sizes, unmapped addresses and a CTRL write that cannot start
  always_comb begin
    access_error = 1'b0;
    if (!is_word) begin
      access_error = 1'b1;
    end else if (!(is_id | is_ctrl | is_status | is_coef)) begin
      access_error = 1'b1;
    end else if (hwrite & (is_id | is_status)) begin
      access_error = 1'b1;
    end else if (hwrite & is_ctrl & (status_pending | clk_reset)) begin
      access_error = 1'b1;
    end
  end

  // Hold the address for the data phase
  bwl_clock_gate u_address_gate (
    .clk         (hclk),
    .enable      (hsel & htrans[1] & hready),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    bus_address <= haddr[10:2];
  end

  assign bus_bank = bus_address[8:6];
  assign bus_index = bus_address[5:0];

  // Track the data phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      bus_ready <= 1'b1;
      bus_error <= 1'b0;
    end else if (transfer) begin
      bus_ready <= ~(access_error | (is_coef & ~hwrite) | (is_ctrl & hwrite));
      bus_error <= access_error;
    end else begin
      bus_ready <= 1'b1;
      bus_error <= bus_error & ~bus_ready;
    end
  end

  // Mark the kind of data phase
  always_ff @(posedge hclk) begin
    bus_register_read <= transfer & ~access_error & ~hwrite & ~is_coef;
    bus_coef_read <= transfer & ~access_error & ~hwrite & is_coef;
    bus_coef_write <= transfer & ~access_error & hwrite & is_coef;
    bus_coef_data <= hresetn & bus_coef_read;
    ctrl_capture <= transfer & ~access_error & hwrite & is_ctrl;
  end

  assign hreadyout = bus_ready;
  assign hresp = bus_error;

  // Drive the SRAMs: the CTRL read takes its address from hwdata
  assign ctrl_take = hresetn & ctrl_capture;
  assign sram_addr = ctrl_capture ? hwdata[5:0] : bus_index;
  assign sram_wdata = hwdata[27:0];

  for (genvar bank = 0; bank < NB; bank++) begin : g_bank
    logic selected;

    assign selected = hresetn & (32'(bus_bank) == bank);
    assign sram_ce[bank] = ctrl_take | (selected & (bus_coef_read | bus_coef_write));
    assign sram_we[bank] = selected & bus_coef_write;
  end

  // Return read data in the data phase
  always_comb begin
    coef_data = '0;
    for (int bank = 0; bank < NB; bank++) begin
      if (32'(bus_bank) == bank) begin
        coef_data = sram_rdata[28*bank +: 28];
      end
    end
  end

  always_comb begin
    case (bus_index[1:0])
      2'd0: register_data = ID_VALUE;
      2'd1: register_data = {26'd0, ctrl_response};
      2'd2: register_data = {21'd0, clk_reset, status_loaded, status_pending, 2'd0, status_active};
      default: register_data = '0;
    endcase
  end

  always_comb begin
    hrdata = '0;
    if (bus_register_read) begin
      hrdata = register_data;
    end else if (bus_coef_data) begin
      hrdata = {4'd0, coef_data};
    end
  end

  // Capture the response number at the end of the CTRL data phase
  bwl_clock_gate u_ctrl_gate (
    .clk         (hclk),
    .enable      (ctrl_take | power_up),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (power_up) begin
      ctrl_response <= '0;
    end else begin
      ctrl_response <= hwdata[5:0];
    end
  end

  // Load the shadows and raise the request. Once r is taken, the
  // sequence runs through hresetn, because the SRAM read is already
  // under way and PENDING is set.
  always_ff @(posedge hclk) begin
    ctrl_shadow_load <= ctrl_take;
    ctrl_request_ready <= ~power_up & ctrl_shadow_load;
  end

  assign shadow_load = ctrl_shadow_load;
  assign sequence_busy = ctrl_capture | ctrl_shadow_load | ctrl_request_ready;

  // Four-phase handshake with the sample clock side
  assign redo_start = switch_redo & ~clk_reset & ~sequence_busy & ~switch_request & ~switch_release;
  assign switch_complete = switch_release & ~ack_synced;

  always_ff @(posedge hclk) begin
    if (power_up) begin
      switch_request <= 1'b0;
    end else if (ctrl_request_ready | redo_start) begin
      switch_request <= 1'b1;
    end else if (ack_synced) begin
      switch_request <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (power_up) begin
      switch_release <= 1'b0;
    end else if (switch_request & ack_synced) begin
      switch_release <= 1'b1;
    end else if (!ack_synced) begin
      switch_release <= 1'b0;
    end
  end

  // Request the shadows again after a sample clock reset, because the
  // active registers were cleared whichever way a switch in flight went
  always_ff @(posedge hclk) begin
    if (power_up) begin
      switch_redo <= 1'b0;
    end else if (clk_reset & (status_loaded | ctrl_take | ctrl_shadow_load | ctrl_request_ready | switch_request | switch_release)) begin
      switch_redo <= 1'b1;
    end else if (redo_start) begin
      switch_redo <= 1'b0;
    end
  end

  // Show the restore as pending from the first cycle of CLK_RESET
  assign status_pending = sequence_busy | switch_request | switch_release | switch_redo | (clk_reset & status_loaded);

  // Report the response once the acknowledge has fallen
  always_ff @(posedge hclk) begin
    if (power_up) begin
      status_loaded <= 1'b0;
    end else if (switch_complete) begin
      status_loaded <= 1'b1;
    end
  end

  bwl_clock_gate u_status_gate (
    .clk         (hclk),
    .enable      (switch_complete | power_up),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (power_up) begin
      status_active <= '0;
    end else begin
      status_active <= ctrl_response;
    end
  end

endmodule
