The floorplan is derived in the flow notes.
