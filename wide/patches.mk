# The derivative's own RTL patches, applied after revision C's in this order
WIDE_OWN_PATCHES := wide/pair_line_buffer.patch wide/row_length.patch wide/merger_groups.patch \
  wide/frame_header.patch wide/frame_counts.patch
