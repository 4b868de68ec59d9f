# The first line that the layout tool writes into a LEF or Liberty view. The
# hand-off puts its own note there.
LAYOUT_VIEW_HEADER := generated-by
