// Dibber-UDC testbench helpers: input images and beat lists
package udc_tb_pkg;

  import udc_model_pkg::*;

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // One input frame, index (y * width + x) * 3 + color
  class udc_image;

    int width;
    int height;
    int unsigned pixel [];

    function new(int width, int height);
      this.width = width;
      this.height = height;
      pixel = new[width * height * 3];
      foreach (pixel[i]) pixel[i] = 0;
    endfunction

    function void fill_random(int low, int high);
      foreach (pixel[i]) pixel[i] = random_range(low, high);
    endfunction

    function void set(int x, int y, int red, int green, int blue);
      int index = (y * width + x) * 3;
      pixel[index] = red;
      pixel[index + 1] = green;
      pixel[index + 2] = blue;
    endfunction

    function void set_bright(int x, int y, int low);
      set(x, y, random_range(low, 65535), random_range(low, 65535), random_range(low, 65535));
    endfunction

    function int get(int x, int y, int color);
      return pixel[(y * width + x) * 3 + color];
    endfunction

    // Rows of W/2 beats, TUSER on the first, TLAST on each row's last
    function void append_beats(ref udc_beat_t beats [$]);
      for (int y = 0; y < height; y++) begin
        for (int b = 0; b < width / 2; b++) begin
          udc_beat_t beat;
          beat.data = '0;
          for (int lane = 0; lane < 2; lane++)
            for (int c = 0; c < 3; c++)
              beat.data[48 * lane + 16 * c +: 16] = 16'(get(2 * b + lane, y, c));
          beat.user = y == 0 && b == 0;
          beat.last = b == width / 2 - 1;
          beats.push_back(beat);
        end
      end
    endfunction

  endclass

endpackage
