module ft_record_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] record,
  output logic        full,
  output logic        waiting,
  output logic        mac_valid,
  output logic [63:0] mac_data,
  input  logic        mac_ready
);

  // records enter at entry 15 and step towards entry 0 while the next entry is
  // free, and entry 0 drives the link, so mac_ready only clears its valid flag;
  // a record is waiting while it is in any entry

  logic [15:0]       occupied;
  logic [15:0]       load;
  logic [16:0][63:0] entry;

  assign entry[16]  = record;
  assign full       = occupied[15];
  assign waiting    = |occupied;
  assign mac_valid  = occupied[0];
  assign mac_data   = entry[0];

  for (genvar index = 0; index < 16; index++) begin : g_entry
    logic        entry_clock;
    logic [63:0] stored;

    logic leave;

    if (index == 15) begin : g_tail
      assign load[index] = push && !occupied[index];
    end else begin : g_body
      assign load[index] = occupied[index + 1] && !occupied[index];
    end

    if (index == 0) begin : g_head
      assign leave = mac_ready;
    end else begin : g_inner
      assign leave = load[index - 1];
    end

    ft_clock_gate u_gate (
      .clk     (clk),
      .enable  (load[index]),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= entry[index + 1];
      end
    end

    assign entry[index] = stored;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        occupied[index] <= 1'b0;
      end else if (load[index]) begin
        occupied[index] <= 1'b1;
      end else if (leave) begin
        occupied[index] <= 1'b0;
      end
    end
  end

endmodule
