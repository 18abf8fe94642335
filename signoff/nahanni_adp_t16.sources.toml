# Bump sites over the derivative: written by its floorplan step, copied here
