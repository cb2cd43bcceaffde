# laypnr: the layout streamed with the cells' own layouts
write_gds -tech $flow(gds_layers) -cells $flow(gds_cells) -allow_empty $flow(gds_allow_empty) $flow(gds_out)
