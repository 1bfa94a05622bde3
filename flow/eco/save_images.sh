#!/bin/sh
set -eu

work=$IMAGE_WORK_DIR
script_dir=$(dirname "$0")
mark=#ff0000
mkdir -p "$work"
export MAGICK_THREAD_LIMIT=4

# LAYOUT PICTURES
QT_QPA_PLATFORM=offscreen openroad -threads 4 -exit -no_init -no_splash \
  "$script_dir/save_images.tcl"

# MARKS
# The highlight is the only red in a marks picture, so red minus green
# separates it from the grey outlines that are drawn there too.
for picture in full region; do
  magick "$work/${picture}_marks.png" -alpha off -channel RG -separate +channel \
    -compose MinusSrc -composite -threshold 10% "$work/${picture}_mask.png"
done

# The pictures are cut to 14 colours before the marks go on.  The marks
# cover about 1 % of the full die, and a later cut to 16 colours would
# otherwise merge them into the routing colours.
for picture in full region; do
  magick "$work/$picture.png" -alpha off -colors 14 "$work/${picture}_base.png"
done

# At full-die scale a marked cell is a few pixels wide and the routing hides
# the highlight, so the marks are grown and given a black rim.
magick "$work/full_base.png" \
  \( +clone -fill black -colorize 100 \) \
  \( "$work/full_mask.png" -morphology Dilate Disk:3 \) -composite \
  \( +clone -fill "$mark" -colorize 100 \) \
  \( "$work/full_mask.png" -morphology Dilate Disk:2 \) -composite \
  "$work/full_marked.png"
magick "$work/region_base.png" \
  \( +clone -fill "$mark" -colorize 100 \) \
  "$work/region_mask.png" -composite \
  "$work/region_marked.png"

# COLOUR REDUCTION
magick "$work/full_marked.png" -colors 16 -strip "PNG8:$IMAGE_PNG"
magick "$work/region_marked.png" -colors 16 -strip "PNG8:$IMAGE_REGION_PNG"

# CHECKS
for picture in "$IMAGE_PNG" "$IMAGE_REGION_PNG"; do
  pixels=$(magick "$picture" -alpha off -fuzz 10% -fill black +opaque "$mark" \
    -fill white -opaque "$mark" -format '%[fx:round(mean*w*h)]' info:)
  echo "Marked pixels in $picture: $pixels"
  if [ "$pixels" -eq 0 ]; then
    echo "No cell is marked in $picture" >&2
    exit 1
  fi
done
