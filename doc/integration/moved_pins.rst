No pin has moved from where release 1.0 placed it. A pin that is moved along its edge to close a
port path is listed here with its reason and the report line that shows the path, and
``make check-pins`` accepts exactly the pins of this list.
