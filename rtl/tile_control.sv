module tile_control (
  input  logic        clk,
  input  logic        rst,

  // pixel input
  output logic        splat_buffer_free,
  input  logic        tile_start,
  input  logic [11:0] tile_base,
  input  logic [3:0]  tile_tag,
  input  logic        tile_base_ok,
  input  logic        tile_end,
  input  logic        tile_end_ok,
  input  logic        pix_framing_event,
  input  logic        base_range_event,

  // splat merge
  input  logic        splat_done,
  input  logic [3:0]  merge_buffer,

  // blur and decide
  output logic        blur_start,
  output logic [3:0]  blur_iterations,
  input  logic        blur_done,
  output logic [11:0] decide_base,
  output logic        decide_ok,
  input  logic        decide_done,

  // slice
  output logic        table_ready,
  output logic [3:0]  table_tag,
  input  logic        table_release,
  input  logic        lum_framing_event,

  // settings and status crossings
  input  logic        settings_load,
  input  logic [3:0]  settings_iterations,
  output logic        status_enable,
  input  logic        status_start,
  output logic [2:0]  status_flags,
  output logic [15:0] status_tiles,

  // crossbar selects
  output logic        clearing,
  output logic [7:0]  clear_address,
  output logic [3:0]  merge_return,
  output logic [1:0]  blur_select,
  output logic        blur_return,
  output logic [1:0]  decide_select,
  output logic [1:0]  slice_select,
  output logic        slice_return
);

  localparam logic [1:0] BUFFER_FREE = 2'd0;
  localparam logic [1:0] BUFFER_SPLAT = 2'd1;
  localparam logic [1:0] BUFFER_FULL = 2'd2;
  localparam logic [1:0] BUFFER_BLUR = 2'd3;

  localparam logic [1:0] TABLE_FREE = 2'd0;
  localparam logic [1:0] TABLE_DECIDE = 2'd1;
  localparam logic [1:0] TABLE_READY = 2'd2;

  logic [1:0]  buffer_state [2];
  logic [11:0] buffer_base [2];
  logic [3:0]  buffer_tag [2];
  logic        buffer_ok [2];
  logic [1:0]  table_state [2];
  logic [3:0]  table_tags [2];

  logic        splat_pointer;
  logic        input_pointer;
  logic        merge_pointer;
  logic        blur_pointer;
  logic        blur_buffer;
  logic        blur_busy;
  logic        decide_pointer;
  logic        decide_busy;
  logic        slice_pointer;
  logic [3:0]  iterations_setting;
  logic        settings_valid;
  logic        admit;
  logic [2:0]  events;
  logic [2:0]  events_pending;
  logic [15:0] tiles_released;
  logic        release_counted;
  logic [3:0]  merge_buffer_delay [3];
  logic [2:0]  slice_pointer_delay;

  // buffer clear after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_address <= 8'd0;
    end else if (clearing) begin
      clearing <= clear_address != 8'd255;
      clear_address <= clear_address + 8'd1;
    end
  end

  assign splat_buffer_free = !clearing && buffer_state[splat_pointer] == BUFFER_FREE;

  // settings copy
  always_ff @(posedge clk) begin
    if (rst) begin
      iterations_setting <= 4'd8;
      settings_valid <= 1'b0;
    end else if (settings_load) begin
      iterations_setting <= settings_iterations;
      settings_valid <= 1'b1;
    end
  end

  // blur admission
  assign admit = buffer_state[blur_pointer] == BUFFER_FULL
                 && table_state[decide_pointer] == TABLE_FREE
                 && settings_valid
                 && !blur_busy
                 && !decide_busy;

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      splat_pointer <= 1'b0;
      input_pointer <= 1'b0;
      merge_pointer <= 1'b0;
      blur_pointer <= 1'b0;
      decide_pointer <= 1'b0;
      slice_pointer <= 1'b0;
    end else begin
      splat_pointer <= splat_pointer ^ tile_start;
      input_pointer <= input_pointer ^ tile_end;
      merge_pointer <= merge_pointer ^ splat_done;
      blur_pointer <= blur_pointer ^ admit;
      decide_pointer <= decide_pointer ^ decide_done;
      slice_pointer <= slice_pointer ^ table_release;
    end
  end

  // buffer states and tile context
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (rst) begin
        buffer_state[i] <= BUFFER_FREE;
      end else if (tile_start && splat_pointer == 1'(i)) begin
        buffer_state[i] <= BUFFER_SPLAT;
      end else if (splat_done && merge_pointer == 1'(i)) begin
        buffer_state[i] <= BUFFER_FULL;
      end else if (admit && blur_pointer == 1'(i)) begin
        buffer_state[i] <= BUFFER_BLUR;
      end else if (blur_done && blur_buffer == 1'(i)) begin
        buffer_state[i] <= BUFFER_FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (tile_start && splat_pointer == 1'(i)) begin
        buffer_base[i] <= tile_base;
        buffer_tag[i] <= tile_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (rst) begin
        buffer_ok[i] <= 1'b0;
      end else if (tile_start && splat_pointer == 1'(i)) begin
        buffer_ok[i] <= tile_base_ok;
      end else if (tile_end && input_pointer == 1'(i)) begin
        buffer_ok[i] <= buffer_ok[i] & tile_end_ok;
      end
    end
  end

  // blur and decide ownership
  always_ff @(posedge clk) begin
    if (rst) begin
      blur_start <= 1'b0;
      blur_busy <= 1'b0;
      decide_busy <= 1'b0;
      blur_buffer <= 1'b0;
      blur_iterations <= 4'd8;
      decide_base <= 12'd0;
      decide_ok <= 1'b0;
    end else begin
      blur_start <= admit;
      if (admit) begin
        blur_busy <= 1'b1;
        decide_busy <= 1'b1;
        blur_buffer <= blur_pointer;
        blur_iterations <= iterations_setting;
        decide_base <= buffer_base[blur_pointer];
        decide_ok <= buffer_ok[blur_pointer];
      end else begin
        if (blur_done) begin
          blur_busy <= 1'b0;
        end
        if (decide_done) begin
          decide_busy <= 1'b0;
        end
      end
    end
  end

  // result tables
  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (rst) begin
        table_state[j] <= TABLE_FREE;
      end else if (admit && decide_pointer == 1'(j)) begin
        table_state[j] <= TABLE_DECIDE;
      end else if (decide_done && decide_pointer == 1'(j)) begin
        table_state[j] <= TABLE_READY;
      end else if (table_release && slice_pointer == 1'(j)) begin
        table_state[j] <= TABLE_FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (admit && decide_pointer == 1'(j)) begin
        table_tags[j] <= buffer_tag[blur_pointer];
      end
    end
  end

  assign table_ready = table_state[slice_pointer] == TABLE_READY;
  assign table_tag = table_tags[slice_pointer];

  // crossbar selects, read data returns three cycles after its request
  always_ff @(posedge clk) begin
    merge_buffer_delay[0] <= merge_buffer;
    merge_buffer_delay[1] <= merge_buffer_delay[0];
    merge_buffer_delay[2] <= merge_buffer_delay[1];
    slice_pointer_delay <= {slice_pointer_delay[1:0], slice_pointer};
  end

  assign merge_return = merge_buffer_delay[2];
  assign blur_select[0] = blur_busy && !blur_buffer;
  assign blur_select[1] = blur_busy && blur_buffer;
  assign blur_return = blur_buffer;
  assign decide_select[0] = decide_busy && !decide_pointer;
  assign decide_select[1] = decide_busy && decide_pointer;
  assign slice_select[0] = !slice_pointer;
  assign slice_select[1] = slice_pointer;
  assign slice_return = slice_pointer_delay[2];

  // status events and released tables
  assign events = {base_range_event, lum_framing_event, pix_framing_event};

  // The release can come from a guide beat in the same cycle, so the count
  // takes it one cycle later to keep the port path short.
  always_ff @(posedge clk) begin
    if (rst) begin
      events_pending <= 3'd0;
      release_counted <= 1'b0;
      tiles_released <= 16'd0;
    end else begin
      events_pending <= (status_start ? 3'd0 : events_pending) | events;
      release_counted <= table_release;
      tiles_released <= tiles_released + 16'(release_counted);
    end
  end

  assign status_enable = !clearing;
  assign status_flags = events_pending;
  assign status_tiles = tiles_released;

endmodule
