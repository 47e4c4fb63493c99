No pin has moved from where the derivative's pin table, generated from its frozen floorplan, places
it. A pin that is moved along its edge to close a port path is listed here with its reason and the
report line that shows the path, and ``make check-pins`` accepts exactly the pins of this list.
