// Reference rules of the specification for the front-end unit tests

typedef struct {
  int column;
  int row;
  int charge;
  bit last;
} model_pixel_t;

typedef struct {
  int x;
  int y;
  int size;
  int charge;
} model_cluster_t;

// streaming clustering rule of one crossing
class cluster_model;
  bit open_group[10];
  int column_low[10];
  int column_high[10];
  int row_low[10];
  int row_high[10];
  int size[10];
  int charge[10];
  int last_column[10];
  int last_low[10];
  int last_high[10];
  bit has_before[10];
  int before_low[10];
  int before_high[10];

  int threshold;
  model_cluster_t kept[$];
  int hit_drops;
  int cluster_drops;

  function void close_group(int i);
    model_cluster_t cluster;
    open_group[i] = 0;
    cluster.x = column_low[i] + column_high[i];
    cluster.y = row_low[i] + row_high[i];
    cluster.size = size[i];
    cluster.charge = charge[i];
    if (cluster.charge < threshold) return;
    if (kept.size() == 8) begin
      cluster_drops++;
      return;
    end
    kept.push_back(cluster);
  endfunction

  function bit near_span(int row, int low, int high);
    return row >= low - 1 && row <= high + 1;
  endfunction

  function void run(model_pixel_t pixels[$], int charge_threshold);
    threshold = charge_threshold;
    kept.delete();
    hit_drops = 0;
    cluster_drops = 0;
    foreach (open_group[i]) open_group[i] = 0;
    foreach (pixels[n]) begin
      int c;
      int r;
      int target;
      c = pixels[n].column;
      r = pixels[n].row;
      for (int i = 0; i < 10; i++) begin
        if (open_group[i] && last_column[i] < c - 1) close_group(i);
      end
      target = -1;
      for (int i = 0; i < 10 && target < 0; i++) begin
        bit touch;
        touch = 0;
        if (open_group[i]) begin
          if (last_column[i] == c && r <= last_high[i] + 1) touch = 1;
          if (last_column[i] == c && has_before[i] && near_span(r, before_low[i], before_high[i])) touch = 1;
          if (last_column[i] == c - 1 && near_span(r, last_low[i], last_high[i])) touch = 1;
        end
        if (touch) target = i;
      end
      if (target >= 0) begin
        int i;
        i = target;
        if (last_column[i] == c) begin
          if (r > last_high[i]) last_high[i] = r;
          if (r < last_low[i]) last_low[i] = r;
        end else begin
          has_before[i] = 1;
          before_low[i] = last_low[i];
          before_high[i] = last_high[i];
          last_column[i] = c;
          last_low[i] = r;
          last_high[i] = r;
        end
        if (c > column_high[i]) column_high[i] = c;
        if (c < column_low[i]) column_low[i] = c;
        if (r > row_high[i]) row_high[i] = r;
        if (r < row_low[i]) row_low[i] = r;
        if (size[i] < 15) size[i]++;
        charge[i] = charge[i] + pixels[n].charge;
        if (charge[i] > 255) charge[i] = 255;
      end else begin
        int free_entry;
        free_entry = -1;
        for (int i = 0; i < 10 && free_entry < 0; i++) begin
          if (!open_group[i]) free_entry = i;
        end
        if (free_entry < 0) begin
          hit_drops++;
        end else begin
          int i;
          i = free_entry;
          open_group[i] = 1;
          column_low[i] = c;
          column_high[i] = c;
          row_low[i] = r;
          row_high[i] = r;
          size[i] = 1;
          charge[i] = pixels[n].charge;
          last_column[i] = c;
          last_low[i] = r;
          last_high[i] = r;
          has_before[i] = 0;
        end
      end
    end
    for (int i = 0; i < 10; i++) begin
      if (open_group[i]) close_group(i);
    end
  endfunction
endclass

// doublet arithmetic; returns -1 for no vote, else the bin
function automatic int model_doublet(int xa, int ya, int xb, int yb, tsb_pkg::pair_config_t setting);
  longint dx;
  longint dy;
  longint slope;
  longint intercept;
  longint sbin;
  longint ibin;
  dx = xb - xa;
  dy = yb - ya;
  slope = dx * longint'($signed(setting.slope_k)) + longint'($signed(setting.slope_offset));
  intercept = longint'(xa) * 1024 + dx * longint'($signed(setting.icpt_k)) + longint'($signed(setting.icpt_offset));
  sbin = slope >>> 10;
  ibin = intercept >>> 13;
  if (dy < longint'($signed(setting.ywin_lo)) || dy > longint'($signed(setting.ywin_hi))) return -1;
  if (sbin < 0 || sbin > 47 || ibin < 0 || ibin > 63) return -1;
  return int'(sbin * 64 + ibin);
endfunction

function automatic logic [3:0] model_mask(int pair);
  logic [3:0] masks[6] = '{4'b0011, 4'b0101, 4'b1001, 4'b0110, 4'b1010, 4'b1100};
  return masks[pair];
endfunction

function automatic int model_lower(int pair);
  int lower[6] = '{0, 0, 0, 1, 1, 2};
  return lower[pair];
endfunction

function automatic int model_upper(int pair);
  int upper[6] = '{1, 2, 3, 2, 3, 3};
  return upper[pair];
endfunction
