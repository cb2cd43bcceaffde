set design(name) chip
set design(keepout) 20.0
set design(keepout_layers) {Metal1 Metal2 TopMetal1}
