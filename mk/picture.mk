# =============================================================================
# picture.mk : floorplan pictures of both levels
# =============================================================================

PICTURE_TOP   ?= build/sse_top/6_final.odb
PICTURE_SLICE ?= build/sse_slice/6_final.odb
PICTURE_DIR   ?= doc/images

# The final databases are read as they stand and are not prerequisites, so
# that a picture never makes a layout stage run again.
picture:
	@for database in $(PICTURE_TOP) $(PICTURE_SLICE); do \
	    if [ ! -f $$database ]; then echo "picture: $$database is missing" >&2; exit 1; fi; \
	done
	openroad -python -exit -no_init scripts/floorplan_picture.py \
	    $(PICTURE_TOP) $(PICTURE_SLICE) $(PICTURE_DIR)/sse_top.png $(PICTURE_DIR)/sse_slice.png

.PHONY: picture
