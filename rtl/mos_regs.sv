// AXI4-Lite register slave with the scoring settings, interrupts and counters.
module mos_regs (
  input  logic              clk,
  input  logic              axi_clk,
  input  logic              rst_n,
  input  logic              axi_clk_en,
  input  logic [11:0]       s_axi_awaddr,
  input  logic              s_axi_awvalid,
  output logic              s_axi_awready,
  input  logic [31:0]       s_axi_wdata,
  input  logic [3:0]        s_axi_wstrb,
  input  logic              s_axi_wvalid,
  output logic              s_axi_wready,
  output logic [1:0]        s_axi_bresp,
  output logic              s_axi_bvalid,
  input  logic              s_axi_bready,
  input  logic [11:0]       s_axi_araddr,
  input  logic              s_axi_arvalid,
  output logic              s_axi_arready,
  output logic [31:0]       s_axi_rdata,
  output logic [1:0]        s_axi_rresp,
  output logic              s_axi_rvalid,
  input  logic              s_axi_rready,
  input  logic              frame_sync,
  input  logic              core_in_reset,
  input  logic              solver_busy,
  input  logic [3:0]        slots_in_use,
  input  logic              ingest_discarding,
  input  logic [1:0]        set_in_use,
  input  logic              event_result,
  input  logic              event_framing,
  input  logic              event_clamp,
  input  logic [7:0]        rotation_max,
  output logic              rotation_max_clear,
  output logic              set_current,
  output logic [1:0]        set_criterion,
  output logic [2*5-1:0]    set_floor_shift,
  output logic [2*8*32-1:0] set_offsets,
  output logic [2:0]        max_sources,
  output logic              irq
);

  localparam logic [31:0] IDENTITY = 32'h4D4F5302;
  localparam logic [4:0]  FLOOR_SHIFT_RESET = 5'd16;
  localparam logic [1:0]  RESPONSE_OKAY = 2'b00;
  localparam logic [1:0]  RESPONSE_SLVERR = 2'b10;

  // WORD INDICES (address bits 11:2)
  localparam logic [9:0] INDEX_ID            = 10'h000;
  localparam logic [9:0] INDEX_CONFIG        = 10'h001;
  localparam logic [9:0] INDEX_COMMIT        = 10'h002;
  localparam logic [9:0] INDEX_STATUS        = 10'h003;
  localparam logic [9:0] INDEX_IRQ_STATUS    = 10'h004;
  localparam logic [9:0] INDEX_IRQ_ENABLE    = 10'h005;
  localparam logic [9:0] INDEX_ROT_MAX       = 10'h006;
  localparam logic [9:0] INDEX_COUNTS        = 10'h007;
  localparam logic [9:0] INDEX_ACTIVE_CONFIG = 10'h008;
  localparam logic [9:0] INDEX_MAX_SOURCES   = 10'h009;
  localparam logic [6:0] BLOCK_OFFSET        = 7'h02;  // 0x040 to 0x05C
  localparam logic [6:0] BLOCK_ACTIVE_OFFSET = 7'h03;  // 0x060 to 0x07C

  function automatic logic register_mapped(input logic [9:0] index);
    register_mapped = (index[9:5] == 5'd0) && (index[4] || (index[3:0] <= 4'd9));
  endfunction

  // WRITE CHANNELS
  logic        address_full;
  logic        data_full;
  logic [9:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        address_take;
  logic        data_take;
  logic        write_fire;
  logic        address_full_next;
  logic        data_full_next;
  logic        bvalid_next;

  assign address_take = s_axi_awvalid & s_axi_awready;
  assign data_take = s_axi_wvalid & s_axi_wready;
  assign write_fire = address_full & data_full;

  assign address_full_next = (address_full | address_take) & ~write_fire;
  assign data_full_next = (data_full | data_take) & ~write_fire;
  assign bvalid_next = write_fire | (s_axi_bvalid & ~s_axi_bready);

  // Ready rises one edge after the port leaves reset and after each response,
  // and stays low from the take until the response has gone.
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      address_full <= 1'b0;
      data_full <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESPONSE_OKAY;
    end else begin
      address_full <= address_full_next;
      data_full <= data_full_next;
      s_axi_awready <= ~address_full_next & ~bvalid_next;
      s_axi_wready <= ~data_full_next & ~bvalid_next;
      s_axi_bvalid <= bvalid_next;
      if (write_fire) begin
        s_axi_bresp <= register_mapped(write_index) ? RESPONSE_OKAY : RESPONSE_SLVERR;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (address_take) begin
      write_index <= s_axi_awaddr[11:2];
    end
    if (data_take) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // WRITE DECODE
  logic       write_config;
  logic       write_irq_enable;
  logic [7:0] write_offset;
  logic       core_write;
  logic [3:0] irq_clear;
  logic       commit_request;

  assign write_config = write_fire & (write_index == INDEX_CONFIG);
  assign write_irq_enable = write_fire & (write_index == INDEX_IRQ_ENABLE);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      write_offset[k] = write_fire & (write_index == {BLOCK_OFFSET, 3'(k)});
    end
  end

  // Writes that act on core state last exactly one core cycle, the one that
  // ends at the register-port edge closing the write.
  assign core_write = write_fire & axi_clk_en & write_strobe[0];
  assign irq_clear = (core_write && write_index == INDEX_IRQ_STATUS) ? write_data[3:0] : 4'b0000;
  assign commit_request = core_write & (write_index == INDEX_COMMIT) & write_data[0];

  // SHADOW SETTINGS
  logic             config_criterion;
  logic [4:0]       config_floor_shift;
  logic [3:0]       irq_enable;
  logic [7:0][31:0] shadow_offset;

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_criterion <= 1'b0;
      config_floor_shift <= FLOOR_SHIFT_RESET;
      irq_enable <= 4'b0000;
    end else begin
      if (write_config && write_strobe[0]) begin
        config_criterion <= write_data[0];
      end
      if (write_config && write_strobe[1]) begin
        config_floor_shift <= write_data[12:8];
      end
      if (write_irq_enable && write_strobe[0]) begin
        irq_enable <= write_data[3:0];
      end
    end
  end

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_offset <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        for (int b = 0; b < 4; b++) begin
          if (write_offset[k] && write_strobe[b]) begin
            shadow_offset[k][8*b +: 8] <= write_data[8*b +: 8];
          end
        end
      end
    end
  end

  // FRAME EVENT
  logic frame_sample;
  logic frame_sample_last;
  logic frame_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_sample <= 1'b0;
      frame_sample_last <= 1'b0;
    end else begin
      frame_sample <= frame_sync;
      frame_sample_last <= frame_sample;
    end
  end

  assign frame_event = frame_sample & ~frame_sample_last;

  // COMMIT AND ACTIVE SETS
  logic set_other;
  logic commit_pending;
  logic commit_apply;

  assign set_other = ~set_current;
  assign commit_apply = commit_pending & frame_event & ~set_in_use[set_other];

  // A request in the cycle of an applying frame event arms the next commit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else begin
      commit_pending <= commit_request | (commit_pending & ~commit_apply);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_current <= 1'b0;
      set_criterion <= 2'b00;
      set_floor_shift <= {2{FLOOR_SHIFT_RESET}};
      set_offsets <= '0;
    end else if (commit_apply) begin
      set_current <= set_other;
      if (set_other) begin
        set_criterion[1] <= config_criterion;
        set_floor_shift[9:5] <= config_floor_shift;
        set_offsets[511:256] <= shadow_offset;
      end else begin
        set_criterion[0] <= config_criterion;
        set_floor_shift[4:0] <= config_floor_shift;
        set_offsets[255:0] <= shadow_offset;
      end
    end
  end

  // SOURCE LIMIT
  // The field is held as its complement in flops that clear to zero, so it
  // reads back 7 after reset.
  logic [2:0] max_sources_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      max_sources_n <= 3'b000;
    end else if (core_write && write_index == INDEX_MAX_SOURCES) begin
      max_sources_n <= ~write_data[2:0];
    end
  end

  assign max_sources = ~max_sources_n;

  // INTERRUPTS AND COUNTERS
  logic [3:0]  irq_status;
  logic [3:0]  irq_set;
  logic [15:0] results_sent;
  logic [15:0] detections_dropped;

  // A set wins over a clear in the same cycle.
  assign irq_set = {commit_apply, event_clamp, event_framing, event_result};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 4'b0000;
      irq <= 1'b0;
      results_sent <= 16'd0;
      detections_dropped <= 16'd0;
      rotation_max_clear <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq <= |(irq_status & irq_enable);
      results_sent <= results_sent + 16'(event_result);
      detections_dropped <= detections_dropped + 16'(event_framing);
      rotation_max_clear <= core_write & (write_index == INDEX_ROT_MAX);
    end
  end

  // READ CHANNEL
  logic [9:0]  read_index;
  logic        read_take;
  logic        rvalid_next;
  logic [31:0] read_value;
  logic        current_criterion;
  logic [4:0]  current_floor_shift;
  logic [31:0] current_offset;

  assign read_index = s_axi_araddr[11:2];
  assign read_take = s_axi_arvalid & s_axi_arready;
  assign rvalid_next = read_take | (s_axi_rvalid & ~s_axi_rready);

  logic [7:0][31:0] current_offsets;

  assign current_criterion = set_current ? set_criterion[1] : set_criterion[0];
  assign current_floor_shift = set_current ? set_floor_shift[9:5] : set_floor_shift[4:0];
  assign current_offsets = set_current ? set_offsets[511:256] : set_offsets[255:0];
  assign current_offset = current_offsets[read_index[2:0]];

  always_comb begin
    read_value = 32'd0;
    case (read_index)
      INDEX_ID: begin
        read_value = IDENTITY;
      end
      INDEX_CONFIG: begin
        read_value[0] = config_criterion;
        read_value[12:8] = config_floor_shift;
      end
      INDEX_COMMIT: begin
        read_value[0] = commit_pending;
      end
      INDEX_STATUS: begin
        read_value[0] = core_in_reset;
        read_value[1] = solver_busy;
        read_value[2] = commit_pending;
        read_value[11:8] = slots_in_use;
        read_value[16] = ingest_discarding;
      end
      INDEX_IRQ_STATUS: begin
        read_value[3:0] = irq_status;
      end
      INDEX_IRQ_ENABLE: begin
        read_value[3:0] = irq_enable;
      end
      INDEX_ROT_MAX: begin
        read_value[7:0] = rotation_max;
      end
      INDEX_COUNTS: begin
        read_value = {detections_dropped, results_sent};
      end
      INDEX_ACTIVE_CONFIG: begin
        read_value[0] = current_criterion;
        read_value[12:8] = current_floor_shift;
        read_value[16] = set_current;
      end
      INDEX_MAX_SOURCES: begin
        read_value[2:0] = max_sources;
      end
      default: begin
        if (read_index[9:3] == BLOCK_OFFSET) begin
          read_value = shadow_offset[read_index[2:0]];
        end
        if (read_index[9:3] == BLOCK_ACTIVE_OFFSET) begin
          read_value = current_offset;
        end
      end
    endcase
  end

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESPONSE_OKAY;
      s_axi_rdata <= 32'd0;
    end else begin
      s_axi_arready <= ~rvalid_next;
      s_axi_rvalid <= rvalid_next;
      if (read_take) begin
        s_axi_rresp <= register_mapped(read_index) ? RESPONSE_OKAY : RESPONSE_SLVERR;
        s_axi_rdata <= read_value;
      end
    end
  end

endmodule
