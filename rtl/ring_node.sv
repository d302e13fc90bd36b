// Configuration ring node on clk_ring, with the ring side of the core handshake.
module ring_node (
  input  logic         clk,
  input  logic         rst,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  output logic         ring_req,
  output logic [2:0]   req_op,
  output logic [3:0]   req_lane,
  output logic [7:0]   req_addr,
  output logic [255:0] req_wdata,
  input  logic         core_ack,
  input  logic [1:0]   resp_status,
  input  logic [31:0]  resp_rdata,
  input  logic         core_in_reset
);

  localparam logic [1:0] STATUS_ERROR = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    RELEASE,
    RESPOND,
    SENDING
  } state_t;

  state_t      state;
  logic [7:0]  in_data;
  logic        in_valid;
  logic        in_live;
  logic        gap;                 // cycle before in_valid's cycle had ring_in_valid low
  logic        forwarding;
  logic        out_response;        // ring_out holds a response byte
  logic        collecting;
  logic [5:0]  byte_count;
  logic [6:0]  command;
  logic [7:0]  address;
  logic [255:0] data;
  logic [5:0]  timer;
  logic [1:0]  status;
  logic [31:0] read_data;
  logic [2:0]  response_index;
  logic        ack_seen;
  logic        core_reset_seen;

  // CROSSINGS FROM THE CORE
  sync_bit u_sync_ack (
    .clk (clk),
    .rst (rst),
    .d   (core_ack),
    .q   (ack_seen)
  );

  sync_bit u_sync_core_reset (
    .clk (clk),
    .rst (rst),
    .d   (core_in_reset),
    .q   (core_reset_seen)
  );

  // INPUT REGISTER
  // The cleared input register would look like a low cycle, so gap only counts
  // samples taken after the reset. A packet cut by the reset is then never taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_data  <= '0;
      in_valid <= 1'b0;
      in_live  <= 1'b0;
      gap      <= 1'b0;
    end else begin
      in_data  <= ring_in_data;
      in_valid <= ring_in_valid;
      in_live  <= 1'b1;
      gap      <= in_live & ~in_valid;
    end
  end

  // HEADER DECISION
  // Byte 0 sits in the input register while byte 1 is still on the pins, so the
  // response bit is taken from the pins to keep the forwarding delay at two cycles.
  // A header that meets a response on the output is dropped with its packet.
  logic header;
  logic response_bit;
  logic own;
  logic forward_start;
  logic own_start;

  assign header        = in_valid & gap;
  assign response_bit  = ring_in_valid & ring_in_data[7];
  assign own           = (in_data == 8'd0) & ~response_bit;
  assign forward_start = header & ~own & ~out_response;
  assign own_start     = header & own & ~out_response & (state == IDLE);

  // OWN REQUEST COLLECTION
  logic [5:0] request_length;
  logic       packet_complete;

  always_comb begin
    case (command[6:4])
      3'd0:    request_length = 6'd7;
      3'd2:    request_length = 6'd11;
      3'd4:    request_length = 6'd35;
      default: request_length = 6'd3;
    endcase
  end

  assign packet_complete = collecting & ~in_valid & (byte_count == request_length);

  always_ff @(posedge clk) begin
    if (rst) begin
      collecting <= 1'b0;
      byte_count <= '0;
      command    <= '0;
      address    <= '0;
      data       <= '0;
    end else if (own_start) begin
      collecting <= 1'b1;
      byte_count <= 6'd1;
    end else if (collecting) begin
      if (~in_valid || byte_count == request_length) begin
        collecting <= 1'b0;
      end else begin
        byte_count <= byte_count + 6'd1;
        if (byte_count == 6'd1) begin
          command <= in_data[6:0];
        end else if (byte_count == 6'd2) begin
          address <= in_data;
        end else begin
          data <= {data[247:0], in_data};
        end
      end
    end
  end

  assign req_op    = command[6:4];
  assign req_lane  = command[3:0];
  assign req_addr  = address;
  assign req_wdata = data;

  // ACCESS AND RESPONSE CONTROL
  logic output_free;
  logic response_load;
  logic response_last;

  assign output_free   = ~ring_out_valid & ~forward_start;
  assign response_load = (state == RESPOND && output_free) || state == SENDING;
  assign response_last = (response_index == 3'd7) || (response_index == 3'd3 && command[6:4] != 3'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= IDLE;
      ring_req       <= 1'b0;
      timer          <= '0;
      status         <= '0;
      read_data      <= '0;
      response_index <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (packet_complete && core_reset_seen) begin
            status    <= STATUS_ERROR;
            read_data <= '0;
            state     <= RELEASE;
          end else if (packet_complete) begin
            ring_req <= 1'b1;
            timer    <= '0;
            state    <= ACCESS;
          end
        end

        ACCESS: begin
          timer <= timer + 6'd1;
          if (ack_seen) begin
            status    <= resp_status;
            read_data <= resp_rdata;
            ring_req  <= 1'b0;
            state     <= RELEASE;
          end else if (core_reset_seen || timer == 6'd63) begin
            status    <= STATUS_ERROR;
            read_data <= '0;
            ring_req  <= 1'b0;
            state     <= RELEASE;
          end
        end

        RELEASE: begin
          if (~ack_seen) begin
            state <= RESPOND;
          end
        end

        RESPOND, SENDING: begin
          if (response_load) begin
            response_index <= response_last ? 3'd0 : response_index + 3'd1;
            state          <= response_last ? IDLE : SENDING;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // OUTPUT REGISTER
  logic [7:0] response_byte;

  always_comb begin
    case (response_index)
      3'd0:    response_byte = 8'h00;
      3'd1:    response_byte = {1'b1, command};
      3'd2:    response_byte = address;
      3'd3:    response_byte = {6'd0, status};
      3'd4:    response_byte = read_data[31:24];
      3'd5:    response_byte = read_data[23:16];
      3'd6:    response_byte = read_data[15:8];
      default: response_byte = read_data[7:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_data  <= '0;
      ring_out_valid <= 1'b0;
      forwarding     <= 1'b0;
      out_response   <= 1'b0;
    end else begin
      forwarding   <= forward_start | (forwarding & in_valid);
      out_response <= response_load;
      if (forward_start) begin
        ring_out_data  <= response_bit ? in_data : in_data - 8'd1;
        ring_out_valid <= 1'b1;
      end else if (forwarding && in_valid) begin
        ring_out_data  <= in_data;
        ring_out_valid <= 1'b1;
      end else if (response_load) begin
        ring_out_data  <= response_byte;
        ring_out_valid <= 1'b1;
      end else begin
        ring_out_data  <= '0;
        ring_out_valid <= 1'b0;
      end
    end
  end

endmodule
