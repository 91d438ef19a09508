# the place-and-route tool's own step: snap the tracks to the cells' grid
align_tracks
