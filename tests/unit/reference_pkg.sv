// Reference arithmetic and byte images of the pixel path for the unit tests.
package reference_pkg;
  import dipladenia_pkg::*;

  // CONVERSION
  function automatic logic [9:0] convert_channel(settings_t settings, logic [29:0] pixel, int row);
    int sum;
    int value;
    if (!settings.convert_enable) begin
      return pixel[20 - 10 * row +: 10];
    end
    sum = 0;
    for (int column = 0; column < 3; column++) begin
      sum += int'($signed(settings.coeff[3 * row + column])) * int'(pixel[20 - 10 * column +: 10]);
    end
    value = ((sum + 512) >>> 10) + int'($signed(settings.offset[row]));
    if (value < 0) begin
      value = 0;
    end else if (value > 1023) begin
      value = 1023;
    end
    return 10'(value);
  endfunction

  // Conversion of both pixels, then the 4:2:2 pair average where the format asks for it.
  function automatic logic [59:0] convert_beat(settings_t settings, logic [59:0] pixel);
    logic [59:0] result;
    logic [9:0]  cb;
    logic [9:0]  cr;
    for (int index = 0; index < 2; index++) begin
      for (int row = 0; row < 3; row++) begin
        result[30 * index + 20 - 10 * row +: 10] = convert_channel(settings, pixel[30 * index +: 30], row);
      end
    end
    if (settings.format == FMT_YCBCR422) begin
      cb = 10'((int'(result[19:10]) + int'(result[49:40]) + 1) >> 1);
      cr = 10'((int'(result[9:0]) + int'(result[39:30]) + 1) >> 1);
      result[19:10] = cb;
      result[49:40] = cb;
      result[9:0] = cr;
      result[39:30] = cr;
    end
    return result;
  endfunction

  // MEMORY IMAGE
  // Bytes of one beat in memory order, pixel 0 first. In 4:2:2 the pair's chroma is
  // taken from pixel 0, where the decimator has put the average.
  function automatic void beat_bytes(logic [2:0] format, logic [59:0] pixel, ref logic [7:0] bytes [$]);
    logic [9:0]  y0 [2];
    logic [9:0]  y1 [2];
    logic [9:0]  y2 [2];
    logic [31:0] value;
    for (int index = 0; index < 2; index++) begin
      y0[index] = pixel[30 * index + 20 +: 10];
      y1[index] = pixel[30 * index + 10 +: 10];
      y2[index] = pixel[30 * index +: 10];
    end
    if (format == FMT_YCBCR422) begin
      bytes.push_back(y0[0][9:2]);
      bytes.push_back(y1[0][9:2]);
      bytes.push_back(y0[1][9:2]);
      bytes.push_back(y2[0][9:2]);
      return;
    end
    for (int index = 0; index < 2; index++) begin
      case (format)
        FMT_RGB565: begin
          value = {16'd0, y0[index][9:5], y1[index][9:4], y2[index][9:5]};
          bytes.push_back(value[7:0]);
          bytes.push_back(value[15:8]);
        end
        FMT_RGB101010: begin
          value = {2'b11, y0[index], y1[index], y2[index]};
          for (int part = 0; part < 4; part++) begin
            bytes.push_back(value[8 * part +: 8]);
          end
        end
        FMT_YCBCR444: begin
          bytes.push_back(y0[index][9:2]);
          bytes.push_back(y1[index][9:2]);
          bytes.push_back(y2[index][9:2]);
          bytes.push_back(8'hFF);
        end
        default: begin
          bytes.push_back(y2[index][9:2]);
          bytes.push_back(y1[index][9:2]);
          bytes.push_back(y0[index][9:2]);
          bytes.push_back(8'hFF);
        end
      endcase
    end
  endfunction

  // STIMULUS
  function automatic logic [11:0] random_coefficient();
    case ($urandom_range(0, 5))
      0: return 12'h800;
      1: return 12'h7FF;
      2: return 12'd1024;
      3: return 12'($signed(-$urandom_range(0, 1024)));
      default: return 12'($urandom());
    endcase
  endfunction

  function automatic logic [11:0] random_offset();
    case ($urandom_range(0, 3))
      0: return 12'h800;
      1: return 12'h7FF;
      default: return 12'($signed($urandom_range(0, 1024)) - 512);
    endcase
  endfunction

endpackage
