// Dibber-UDC reference model: bit-exact, frame level, no cycle timing
package udc_model_pkg;

  localparam int COLOR_MAX   = 65535;
  localparam int SHADED_MAX  = (1 << 20) - 1;
  localparam int ACCUM_MAX   = (1 << 20) - 1;
  localparam int LIST_LENGTH = 256;
  localparam int TILE_SIZE   = 32;

  localparam int RESP_OKAY   = 0;
  localparam int RESP_SLVERR = 2;

  localparam int TILE_BASE   = 'h1000;
  localparam int KERNEL_BASE = 'h2000;

  typedef struct {
    int width;
    int height;
    int threshold;
    int centre_x;
    int centre_y;
    int phase_x;
    int phase_y;
    int weight;
  } udc_config_t;

  typedef struct packed {
    logic [95:0] data;
    logic        user;
    logic        last;
  } udc_beat_t;

  // An expected output beat with its place in the stream
  typedef struct {
    udc_beat_t   beat;
    int unsigned frame;
    int          row;
    int          column;
    bit          frame_end;
  } udc_expected_t;

  // One finished frame as the output sees it
  typedef struct {
    int unsigned    index;
    bit             broken;
    int             found;
    int             list_length;
    bit             overflow;
    int             busiest_row;
    bit [63:0]      list[$];
  } udc_frame_info_t;

  function automatic bit [63:0] pack_record(int x, int y, int red, int green, int blue);
    return {blue[13:0], green[13:0], red[13:0], y[11:0], x[9:0]};
  endfunction

  function automatic int record_x(bit [63:0] record);
    return int'(record[9:0]);
  endfunction

  function automatic int record_y(bit [63:0] record);
    return int'(record[21:10]);
  endfunction

  function automatic int record_intensity(bit [63:0] record, int color);
    return int'(record[22 + 14 * color +: 14]);
  endfunction

  function automatic bit geometry_in_range(int width, int height);
    return width >= 32 && width <= 1024 && height >= 32 && height <= 4094
           && width % 2 == 0 && height % 2 == 0;
  endfunction

  class udc_model;

    // Tables as committed to the macros
    int unsigned gain [TILE_SIZE][TILE_SIZE][3];   // [ty][tx][color]
    int unsigned tap [4][16][16][3];               // [quadrant][row][tap][color]

    // Staging registers of the table windows
    int unsigned tile_stage [2];
    int unsigned kernel_stage [7];

    udc_config_t cfg;
    bit          running;

    // Closed list of the previous frame, which corrects the next one
    bit [63:0] list_in_use [$];

    // Input parsing
    typedef enum int { WAIT_START, IN_FRAME, HUNT } parse_state_e;
    parse_state_e state;
    int           beat_x;
    int           row_y;

    // Frame stores, index (y * W + x) * 3 + color
    int unsigned pixel_in [];
    int unsigned shaded [];
    int unsigned luma [];
    int unsigned correction [];

    // Results
    udc_expected_t    expected [$];
    udc_frame_info_t  finished [$];
    int unsigned      frames_done;
    int unsigned      frame_errors;
    int unsigned      overflows;
    int               hl_count;

    function new();
      foreach (gain[ty, tx, c]) gain[ty][tx][c] = 0;
      foreach (tap[q, u, t, c]) tap[q][u][t][c] = 0;
      foreach (tile_stage[i]) tile_stage[i] = 0;
      foreach (kernel_stage[i]) kernel_stage[i] = 0;
      running = 0;
      frames_done = 0;
      frame_errors = 0;
      overflows = 0;
      hl_count = 0;
      state = WAIT_START;
    endfunction

    // Core start: configuration taken, rows and lists cleared
    function void start(udc_config_t config_at_start);
      cfg = config_at_start;
      running = 1;
      list_in_use.delete();
      state = WAIT_START;
      pixel_in = new[cfg.width * cfg.height * 3];
      shaded = new[cfg.width * cfg.height * 3];
      luma = new[cfg.width * cfg.height];
      correction = new[(cfg.width / 2) * (cfg.height / 2) * 3];
    endfunction

    // Core reset or stop: the frame in progress is lost
    function void halt();
      running = 0;
      state = WAIT_START;
      list_in_use.delete();
    endfunction

    // Table windows

    function int table_write(int address, int data, int strobes, bit core_in_reset);
      int entry;
      if (address < TILE_BASE || address >= KERNEL_BASE + 'h1000) return RESP_SLVERR;
      if (strobes != 'hf || core_in_reset) return RESP_SLVERR;
      entry = (address & 'hfff) >> 2;
      if (address < KERNEL_BASE) begin
        int tx = entry % 32;
        int ty = entry / 32;
        int lane = tx & 1;
        if (tx[1] == 1'b0) begin
          tile_stage[lane] = data[29:0];
        end else begin
          set_gain(tx - 2, ty, tile_stage[lane]);
          set_gain(tx, ty, data[29:0]);
        end
      end else begin
        int q = entry / 256;
        int u = (entry / 16) % 16;
        int t = entry % 16;
        if (t % 8 < 7) begin
          kernel_stage[t % 8] = data[29:0];
        end else begin
          for (int j = 0; j < 7; j++) set_tap(q, u, t - 7 + j, kernel_stage[j]);
          set_tap(q, u, t, data[29:0]);
        end
      end
      return RESP_OKAY;
    endfunction

    function void set_gain(int tx, int ty, int unsigned triple);
      for (int c = 0; c < 3; c++) gain[ty][tx][c] = (triple >> (10 * c)) & 'h3ff;
    endfunction

    function void set_tap(int q, int u, int t, int unsigned triple);
      for (int c = 0; c < 3; c++) tap[q][u][t][c] = (triple >> (10 * c)) & 'h3ff;
    endfunction

    // Input stream, one accepted beat at a time

    function void push(udc_beat_t beat);
      if (!running) return;
      case (state)
        WAIT_START: begin
          if (beat.user) begin
            open_frame();
            take(beat);
          end else begin
                        // A stray beat is dropped with no frame to pad, and so are the
            // beats after it until a TUSER
            frame_errors++;
            state = HUNT;
          end
        end
        IN_FRAME: begin
          if (beat.user) begin
            // The early TUSER beat is not part of the broken frame
            frame_errors++;
            close_frame(1);
            open_frame();
            take(beat);
          end else begin
            take(beat);
          end
        end
        HUNT: begin
          if (beat.user) begin
            open_frame();
            take(beat);
          end
        end
      endcase
    endfunction

    protected function void open_frame();
      foreach (pixel_in[i]) pixel_in[i] = 0;
      beat_x = 0;
      row_y = 0;
      state = IN_FRAME;
    endfunction

    // Store a beat inside a frame and apply the TLAST rules
    protected function void take(udc_beat_t beat);
      bit row_end = beat_x == cfg.width / 2 - 1;
      store(beat);
      if (row_end != beat.last) begin
        frame_errors++;
        close_frame(1);
        state = HUNT;
      end else if (row_end) begin
        beat_x = 0;
        row_y++;
        if (row_y == cfg.height) begin
          close_frame(0);
          state = WAIT_START;
        end
      end else begin
        beat_x++;
      end
    endfunction

    protected function void store(udc_beat_t beat);
      for (int lane = 0; lane < 2; lane++)
        for (int c = 0; c < 3; c++)
          pixel_in[((row_y * cfg.width) + 2 * beat_x + lane) * 3 + c] = beat.data[48 * lane + 16 * c +: 16];
    endfunction

    // Frame processing

    function int luma_at(int x, int y);
      if (x < 0) x = 0;
      if (x > cfg.width - 1) x = cfg.width - 1;
      if (y < 0) y = 0;
      if (y > cfg.height - 1) y = cfg.height - 1;
      return int'(luma[y * cfg.width + x]);
    endfunction

    protected function void shade_frame();
      for (int y = 0; y < cfg.height; y++) begin
        for (int x = 0; x < cfg.width; x++) begin
          int tx = (x + 4 * cfg.phase_x) % TILE_SIZE;
          int ty = (y + cfg.phase_y) % TILE_SIZE;
          int index = y * cfg.width + x;
          int unsigned s [3];
          for (int c = 0; c < 3; c++) begin
            longint unsigned product = longint'(pixel_in[index * 3 + c]) * gain[ty][tx][c];
            longint unsigned rounded = (product + 4) >> 3;
            s[c] = rounded > SHADED_MAX ? SHADED_MAX : int'(rounded);
            shaded[index * 3 + c] = s[c];
          end
          luma[index] = (s[0] + 2 * s[1] + s[2]) >> 6;
        end
      end
    endfunction

    // Scatter a list through the kernels; returns the most highlights on one row
    protected function int build_correction(bit [63:0] list [$]);
      int samples = cfg.width / 2;
      int rows = cfg.height / 2;
      int covered [] = new[rows];
      int busiest = 0;
      foreach (correction[i]) correction[i] = 0;
      foreach (covered[i]) covered[i] = 0;
      foreach (list[n]) begin
        int x = record_x(list[n]);
        int y = record_y(list[n]);
        int q = (x >= cfg.centre_x ? 1 : 0) + (y >= cfg.centre_y ? 2 : 0);
        for (int u = 0; u < 16; u++) begin
          int r = (y >> 1) - 8 + u;
          if (r < 0 || r >= rows) continue;
          covered[r]++;
          for (int t = 0; t < 16; t++) begin
            int s = (x >> 1) - 8 + t;
            if (s < 0 || s >= samples) continue;
            for (int c = 0; c < 3; c++) begin
              int index = (r * samples + s) * 3 + c;
              int unsigned product = (record_intensity(list[n], c) * tap[q][u][t][c] + 32) >> 6;
              int unsigned sum = correction[index] + product;
              correction[index] = sum > ACCUM_MAX ? ACCUM_MAX : sum;
            end
          end
        end
      end
      foreach (covered[i]) if (covered[i] > busiest) busiest = covered[i];
      return busiest;
    endfunction

    // Luma detail in 1/16 luma steps, from the 1-2-1 window
    function int detail_at(int x, int y);
      int window = 0;
      for (int j = -1; j <= 1; j++)
        for (int i = -1; i <= 1; i++)
          window += (i == 0 ? 2 : 1) * (j == 0 ? 2 : 1) * luma_at(x + i, y + j);
      return 16 * luma_at(x, y) - window;
    endfunction

    function int output_color(int x, int y, int c, int detail);
      int s = int'(shaded[(y * cfg.width + x) * 3 + c]);
      int k = int'(correction[((y >> 1) * (cfg.width / 2) + (x >> 1)) * 3 + c]);
      int d = s > k ? s - k : 0;
      int v = d + ((cfg.weight * detail + 128) >>> 8);
      int result = (v + 8) >>> 4;
      if (result < 0) result = 0;
      if (result > COLOR_MAX) result = COLOR_MAX;
      return result;
    endfunction

    protected function void emit_frame();
      for (int y = 0; y < cfg.height; y++) begin
        for (int b = 0; b < cfg.width / 2; b++) begin
          udc_beat_t beat;
          beat.data = '0;
          for (int lane = 0; lane < 2; lane++) begin
            int detail = detail_at(2 * b + lane, y);
            for (int c = 0; c < 3; c++)
              beat.data[48 * lane + 16 * c +: 16] = 16'(output_color(2 * b + lane, y, c, detail));
          end
          beat.user = y == 0 && b == 0;
          beat.last = b == cfg.width / 2 - 1;
          expected.push_back('{beat, frames_done, y, b, y == cfg.height - 1 && beat.last});
        end
      end
    endfunction

    function bit is_highlight(int x, int y);
      int centre = luma_at(x, y);
      if (x < 1 || x > cfg.width - 2 || y < 1 || y > cfg.height - 2) return 0;
      if (centre <= cfg.threshold) return 0;
      if (centre < luma_at(x - 1, y - 1) || centre < luma_at(x, y - 1)
          || centre < luma_at(x + 1, y - 1) || centre < luma_at(x - 1, y)) return 0;
      if (centre <= luma_at(x + 1, y) || centre <= luma_at(x - 1, y + 1)
          || centre <= luma_at(x, y + 1) || centre <= luma_at(x + 1, y + 1)) return 0;
      return 1;
    endfunction

    protected function void close_frame(bit broken);
      udc_frame_info_t info;
      bit [63:0] found_list [$];
      int found = 0;

      shade_frame();
      info.busiest_row = build_correction(list_in_use);
      emit_frame();

      for (int y = 1; y < cfg.height - 1; y++) begin
        for (int x = 1; x < cfg.width - 1; x++) begin
          if (!is_highlight(x, y)) continue;
          found++;
          if (found_list.size() < LIST_LENGTH) begin
            int index = (y * cfg.width + x) * 3;
            found_list.push_back(pack_record(x, y, shaded[index] >> 6, shaded[index + 1] >> 6,
                                             shaded[index + 2] >> 6));
          end
        end
      end

      // A broken frame's list is emptied, so the next frame gets no correction
      if (broken) found_list.delete();
      info.index = frames_done;
      info.broken = broken;
      info.found = found;
      info.list_length = found_list.size();
      info.overflow = !broken && found > LIST_LENGTH;
      info.list = found_list;
      if (info.overflow) overflows++;
      hl_count = found_list.size();
      list_in_use = found_list;
      frames_done++;
      finished.push_back(info);
    endfunction

  endclass

endpackage
