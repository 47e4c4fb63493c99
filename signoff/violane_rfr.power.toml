# Generated from the power grid by flow/lib/pdn.tcl through 'make power-sources'; do not edit.
[power]
sources.VDD = [["M9", 17.280, 22.830], ["M9", 17.280, 24.430], ["M9", 17.280, 26.030], ["M9", 17.280, 27.630], ["M9", 17.280, 29.230], ["M9", 17.280, 30.830], ["M9", 17.280, 32.430], ["M9", 17.280, 34.030], ["M9", 17.280, 35.630], ["M9", 17.280, 37.230], ["M9", 17.280, 122.830], ["M9", 17.280, 124.430], ["M9", 17.280, 126.030], ["M9", 17.280, 127.630], ["M9", 17.280, 129.230], ["M9", 17.280, 130.830], ["M9", 17.280, 132.430], ["M9", 17.280, 134.030], ["M9", 17.280, 135.630], ["M9", 17.280, 137.230], ["M9", 22.680, 22.830], ["M9", 22.680, 24.430], ["M9", 22.680, 26.030], ["M9", 22.680, 27.630], ["M9", 22.680, 29.230], ["M9", 22.680, 30.830], ["M9", 22.680, 32.430], ["M9", 22.680, 34.030], ["M9", 22.680, 35.630], ["M9", 22.680, 37.230], ["M9", 22.680, 122.830], ["M9", 22.680, 124.430], ["M9", 22.680, 126.030], ["M9", 22.680, 127.630], ["M9", 22.680, 129.230], ["M9", 22.680, 130.830], ["M9", 22.680, 132.430], ["M9", 22.680, 134.030], ["M9", 22.680, 135.630], ["M9", 22.680, 137.230], ["M9", 28.080, 22.830], ["M9", 28.080, 24.430], ["M9", 28.080, 26.030], ["M9", 28.080, 27.630], ["M9", 28.080, 29.230], ["M9", 28.080, 30.830], ["M9", 28.080, 32.430], ["M9", 28.080, 34.030], ["M9", 28.080, 35.630], ["M9", 28.080, 37.230], ["M9", 28.080, 122.830], ["M9", 28.080, 124.430], ["M9", 28.080, 126.030], ["M9", 28.080, 127.630], ["M9", 28.080, 129.230], ["M9", 28.080, 130.830], ["M9", 28.080, 132.430], ["M9", 28.080, 134.030], ["M9", 28.080, 135.630], ["M9", 28.080, 137.230], ["M9", 44.280, 72.830], ["M9", 44.280, 74.430], ["M9", 44.280, 76.030], ["M9", 44.280, 77.630], ["M9", 44.280, 79.230], ["M9", 44.280, 80.830], ["M9", 44.280, 82.430], ["M9", 44.280, 84.030], ["M9", 44.280, 85.630], ["M9", 44.280, 87.230], ["M9", 44.280, 172.830], ["M9", 44.280, 174.430], ["M9", 44.280, 176.030], ["M9", 44.280, 177.630], ["M9", 44.280, 179.230], ["M9", 44.280, 180.830], ["M9", 44.280, 182.430], ["M9", 44.280, 184.030], ["M9", 44.280, 185.630], ["M9", 44.280, 187.230], ["M9", 49.680, 72.830], ["M9", 49.680, 74.430], ["M9", 49.680, 76.030], ["M9", 49.680, 77.630], ["M9", 49.680, 79.230], ["M9", 49.680, 80.830], ["M9", 49.680, 82.430], ["M9", 49.680, 84.030], ["M9", 49.680, 85.630], ["M9", 49.680, 87.230], ["M9", 49.680, 172.830], ["M9", 49.680, 174.430], ["M9", 49.680, 176.030], ["M9", 49.680, 177.630], ["M9", 49.680, 179.230], ["M9", 49.680, 180.830], ["M9", 49.680, 182.430], ["M9", 49.680, 184.030], ["M9", 49.680, 185.630], ["M9", 49.680, 187.230], ["M9", 55.080, 72.830], ["M9", 55.080, 74.430], ["M9", 55.080, 76.030], ["M9", 55.080, 77.630], ["M9", 55.080, 79.230], ["M9", 55.080, 80.830], ["M9", 55.080, 82.430], ["M9", 55.080, 84.030], ["M9", 55.080, 85.630], ["M9", 55.080, 87.230], ["M9", 55.080, 172.830], ["M9", 55.080, 174.430], ["M9", 55.080, 176.030], ["M9", 55.080, 177.630], ["M9", 55.080, 179.230], ["M9", 55.080, 180.830], ["M9", 55.080, 182.430], ["M9", 55.080, 184.030], ["M9", 55.080, 185.630], ["M9", 55.080, 187.230], ["M9", 65.880, 22.830], ["M9", 65.880, 24.430], ["M9", 65.880, 26.030], ["M9", 65.880, 27.630], ["M9", 65.880, 29.230], ["M9", 65.880, 30.830], ["M9", 65.880, 32.430], ["M9", 65.880, 34.030], ["M9", 65.880, 35.630], ["M9", 65.880, 37.230], ["M9", 65.880, 122.830], ["M9", 65.880, 124.430], ["M9", 65.880, 126.030], ["M9", 65.880, 127.630], ["M9", 65.880, 129.230], ["M9", 65.880, 130.830], ["M9", 65.880, 132.430], ["M9", 65.880, 134.030], ["M9", 65.880, 135.630], ["M9", 65.880, 137.230], ["M9", 71.280, 22.830], ["M9", 71.280, 24.430], ["M9", 71.280, 26.030], ["M9", 71.280, 27.630], ["M9", 71.280, 29.230], ["M9", 71.280, 30.830], ["M9", 71.280, 32.430], ["M9", 71.280, 34.030], ["M9", 71.280, 35.630], ["M9", 71.280, 37.230], ["M9", 71.280, 122.830], ["M9", 71.280, 124.430], ["M9", 71.280, 126.030], ["M9", 71.280, 127.630], ["M9", 71.280, 129.230], ["M9", 71.280, 130.830], ["M9", 71.280, 132.430], ["M9", 71.280, 134.030], ["M9", 71.280, 135.630], ["M9", 71.280, 137.230], ["M9", 76.680, 22.830], ["M9", 76.680, 24.430], ["M9", 76.680, 26.030], ["M9", 76.680, 27.630], ["M9", 76.680, 29.230], ["M9", 76.680, 30.830], ["M9", 76.680, 32.430], ["M9", 76.680, 34.030], ["M9", 76.680, 35.630], ["M9", 76.680, 37.230], ["M9", 76.680, 122.830], ["M9", 76.680, 124.430], ["M9", 76.680, 126.030], ["M9", 76.680, 127.630], ["M9", 76.680, 129.230], ["M9", 76.680, 130.830], ["M9", 76.680, 132.430], ["M9", 76.680, 134.030], ["M9", 76.680, 135.630], ["M9", 76.680, 137.230], ["M9", 92.880, 72.830], ["M9", 92.880, 74.430], ["M9", 92.880, 76.030], ["M9", 92.880, 77.630], ["M9", 92.880, 79.230], ["M9", 92.880, 80.830], ["M9", 92.880, 82.430], ["M9", 92.880, 84.030], ["M9", 92.880, 85.630], ["M9", 92.880, 87.230], ["M9", 92.880, 172.830], ["M9", 92.880, 174.430], ["M9", 92.880, 176.030], ["M9", 92.880, 177.630], ["M9", 92.880, 179.230], ["M9", 92.880, 180.830], ["M9", 92.880, 182.430], ["M9", 92.880, 184.030], ["M9", 92.880, 185.630], ["M9", 92.880, 187.230], ["M9", 98.280, 72.830], ["M9", 98.280, 74.430], ["M9", 98.280, 76.030], ["M9", 98.280, 77.630], ["M9", 98.280, 79.230], ["M9", 98.280, 80.830], ["M9", 98.280, 82.430], ["M9", 98.280, 84.030], ["M9", 98.280, 85.630], ["M9", 98.280, 87.230], ["M9", 98.280, 172.830], ["M9", 98.280, 174.430], ["M9", 98.280, 176.030], ["M9", 98.280, 177.630], ["M9", 98.280, 179.230], ["M9", 98.280, 180.830], ["M9", 98.280, 182.430], ["M9", 98.280, 184.030], ["M9", 98.280, 185.630], ["M9", 98.280, 187.230], ["M9", 103.680, 72.830], ["M9", 103.680, 74.430], ["M9", 103.680, 76.030], ["M9", 103.680, 77.630], ["M9", 103.680, 79.230], ["M9", 103.680, 80.830], ["M9", 103.680, 82.430], ["M9", 103.680, 84.030], ["M9", 103.680, 85.630], ["M9", 103.680, 87.230], ["M9", 103.680, 172.830], ["M9", 103.680, 174.430], ["M9", 103.680, 176.030], ["M9", 103.680, 177.630], ["M9", 103.680, 179.230], ["M9", 103.680, 180.830], ["M9", 103.680, 182.430], ["M9", 103.680, 184.030], ["M9", 103.680, 185.630], ["M9", 103.680, 187.230], ["M9", 119.880, 22.830], ["M9", 119.880, 24.430], ["M9", 119.880, 26.030], ["M9", 119.880, 27.630], ["M9", 119.880, 29.230], ["M9", 119.880, 30.830], ["M9", 119.880, 32.430], ["M9", 119.880, 34.030], ["M9", 119.880, 35.630], ["M9", 119.880, 37.230], ["M9", 119.880, 122.830], ["M9", 119.880, 124.430], ["M9", 119.880, 126.030], ["M9", 119.880, 127.630], ["M9", 119.880, 129.230], ["M9", 119.880, 130.830], ["M9", 119.880, 132.430], ["M9", 119.880, 134.030], ["M9", 119.880, 135.630], ["M9", 119.880, 137.230], ["M9", 125.280, 22.830], ["M9", 125.280, 24.430], ["M9", 125.280, 26.030], ["M9", 125.280, 27.630], ["M9", 125.280, 29.230], ["M9", 125.280, 30.830], ["M9", 125.280, 32.430], ["M9", 125.280, 34.030], ["M9", 125.280, 35.630], ["M9", 125.280, 37.230], ["M9", 125.280, 122.830], ["M9", 125.280, 124.430], ["M9", 125.280, 126.030], ["M9", 125.280, 127.630], ["M9", 125.280, 129.230], ["M9", 125.280, 130.830], ["M9", 125.280, 132.430], ["M9", 125.280, 134.030], ["M9", 125.280, 135.630], ["M9", 125.280, 137.230], ["M9", 130.680, 22.830], ["M9", 130.680, 24.430], ["M9", 130.680, 26.030], ["M9", 130.680, 27.630], ["M9", 130.680, 29.230], ["M9", 130.680, 30.830], ["M9", 130.680, 32.430], ["M9", 130.680, 34.030], ["M9", 130.680, 35.630], ["M9", 130.680, 37.230], ["M9", 130.680, 122.830], ["M9", 130.680, 124.430], ["M9", 130.680, 126.030], ["M9", 130.680, 127.630], ["M9", 130.680, 129.230], ["M9", 130.680, 130.830], ["M9", 130.680, 132.430], ["M9", 130.680, 134.030], ["M9", 130.680, 135.630], ["M9", 130.680, 137.230], ["M9", 141.480, 72.830], ["M9", 141.480, 74.430], ["M9", 141.480, 76.030], ["M9", 141.480, 77.630], ["M9", 141.480, 79.230], ["M9", 141.480, 80.830], ["M9", 141.480, 82.430], ["M9", 141.480, 84.030], ["M9", 141.480, 85.630], ["M9", 141.480, 87.230], ["M9", 141.480, 172.830], ["M9", 141.480, 174.430], ["M9", 141.480, 176.030], ["M9", 141.480, 177.630], ["M9", 141.480, 179.230], ["M9", 141.480, 180.830], ["M9", 141.480, 182.430], ["M9", 141.480, 184.030], ["M9", 141.480, 185.630], ["M9", 141.480, 187.230], ["M9", 146.880, 72.830], ["M9", 146.880, 74.430], ["M9", 146.880, 76.030], ["M9", 146.880, 77.630], ["M9", 146.880, 79.230], ["M9", 146.880, 80.830], ["M9", 146.880, 82.430], ["M9", 146.880, 84.030], ["M9", 146.880, 85.630], ["M9", 146.880, 87.230], ["M9", 146.880, 172.830], ["M9", 146.880, 174.430], ["M9", 146.880, 176.030], ["M9", 146.880, 177.630], ["M9", 146.880, 179.230], ["M9", 146.880, 180.830], ["M9", 146.880, 182.430], ["M9", 146.880, 184.030], ["M9", 146.880, 185.630], ["M9", 146.880, 187.230], ["M9", 152.280, 72.830], ["M9", 152.280, 74.430], ["M9", 152.280, 76.030], ["M9", 152.280, 77.630], ["M9", 152.280, 79.230], ["M9", 152.280, 80.830], ["M9", 152.280, 82.430], ["M9", 152.280, 84.030], ["M9", 152.280, 85.630], ["M9", 152.280, 87.230], ["M9", 152.280, 172.830], ["M9", 152.280, 174.430], ["M9", 152.280, 176.030], ["M9", 152.280, 177.630], ["M9", 152.280, 179.230], ["M9", 152.280, 180.830], ["M9", 152.280, 182.430], ["M9", 152.280, 184.030], ["M9", 152.280, 185.630], ["M9", 152.280, 187.230], ["M9", 168.480, 22.830], ["M9", 168.480, 24.430], ["M9", 168.480, 26.030], ["M9", 168.480, 27.630], ["M9", 168.480, 29.230], ["M9", 168.480, 30.830], ["M9", 168.480, 32.430], ["M9", 168.480, 34.030], ["M9", 168.480, 35.630], ["M9", 168.480, 37.230], ["M9", 168.480, 122.830], ["M9", 168.480, 124.430], ["M9", 168.480, 126.030], ["M9", 168.480, 127.630], ["M9", 168.480, 129.230], ["M9", 168.480, 130.830], ["M9", 168.480, 132.430], ["M9", 168.480, 134.030], ["M9", 168.480, 135.630], ["M9", 168.480, 137.230], ["M9", 173.880, 22.830], ["M9", 173.880, 24.430], ["M9", 173.880, 26.030], ["M9", 173.880, 27.630], ["M9", 173.880, 29.230], ["M9", 173.880, 30.830], ["M9", 173.880, 32.430], ["M9", 173.880, 34.030], ["M9", 173.880, 35.630], ["M9", 173.880, 37.230], ["M9", 173.880, 122.830], ["M9", 173.880, 124.430], ["M9", 173.880, 126.030], ["M9", 173.880, 127.630], ["M9", 173.880, 129.230], ["M9", 173.880, 130.830], ["M9", 173.880, 132.430], ["M9", 173.880, 134.030], ["M9", 173.880, 135.630], ["M9", 173.880, 137.230], ["M9", 179.280, 22.830], ["M9", 179.280, 24.430], ["M9", 179.280, 26.030], ["M9", 179.280, 27.630], ["M9", 179.280, 29.230], ["M9", 179.280, 30.830], ["M9", 179.280, 32.430], ["M9", 179.280, 34.030], ["M9", 179.280, 35.630], ["M9", 179.280, 37.230], ["M9", 179.280, 122.830], ["M9", 179.280, 124.430], ["M9", 179.280, 126.030], ["M9", 179.280, 127.630], ["M9", 179.280, 129.230], ["M9", 179.280, 130.830], ["M9", 179.280, 132.430], ["M9", 179.280, 134.030], ["M9", 179.280, 135.630], ["M9", 179.280, 137.230], ["M9", 195.480, 72.830], ["M9", 195.480, 74.430], ["M9", 195.480, 76.030], ["M9", 195.480, 77.630], ["M9", 195.480, 79.230], ["M9", 195.480, 80.830], ["M9", 195.480, 82.430], ["M9", 195.480, 84.030], ["M9", 195.480, 85.630], ["M9", 195.480, 87.230], ["M9", 195.480, 172.830], ["M9", 195.480, 174.430], ["M9", 195.480, 176.030], ["M9", 195.480, 177.630], ["M9", 195.480, 179.230], ["M9", 195.480, 180.830], ["M9", 195.480, 182.430], ["M9", 195.480, 184.030], ["M9", 195.480, 185.630], ["M9", 195.480, 187.230], ["M9", 200.880, 72.830], ["M9", 200.880, 74.430], ["M9", 200.880, 76.030], ["M9", 200.880, 77.630], ["M9", 200.880, 79.230], ["M9", 200.880, 80.830], ["M9", 200.880, 82.430], ["M9", 200.880, 84.030], ["M9", 200.880, 85.630], ["M9", 200.880, 87.230], ["M9", 200.880, 172.830], ["M9", 200.880, 174.430], ["M9", 200.880, 176.030], ["M9", 200.880, 177.630], ["M9", 200.880, 179.230], ["M9", 200.880, 180.830], ["M9", 200.880, 182.430], ["M9", 200.880, 184.030], ["M9", 200.880, 185.630], ["M9", 200.880, 187.230], ["M9", 206.280, 72.830], ["M9", 206.280, 74.430], ["M9", 206.280, 76.030], ["M9", 206.280, 77.630], ["M9", 206.280, 79.230], ["M9", 206.280, 80.830], ["M9", 206.280, 82.430], ["M9", 206.280, 84.030], ["M9", 206.280, 85.630], ["M9", 206.280, 87.230], ["M9", 206.280, 172.830], ["M9", 206.280, 174.430], ["M9", 206.280, 176.030], ["M9", 206.280, 177.630], ["M9", 206.280, 179.230], ["M9", 206.280, 180.830], ["M9", 206.280, 182.430], ["M9", 206.280, 184.030], ["M9", 206.280, 185.630], ["M9", 206.280, 187.230], ["M9", 217.080, 22.830], ["M9", 217.080, 24.430], ["M9", 217.080, 26.030], ["M9", 217.080, 27.630], ["M9", 217.080, 29.230], ["M9", 217.080, 30.830], ["M9", 217.080, 32.430], ["M9", 217.080, 34.030], ["M9", 217.080, 35.630], ["M9", 217.080, 37.230], ["M9", 217.080, 122.830], ["M9", 217.080, 124.430], ["M9", 217.080, 126.030], ["M9", 217.080, 127.630], ["M9", 217.080, 129.230], ["M9", 217.080, 130.830], ["M9", 217.080, 132.430], ["M9", 217.080, 134.030], ["M9", 217.080, 135.630], ["M9", 217.080, 137.230], ["M9", 222.480, 22.830], ["M9", 222.480, 24.430], ["M9", 222.480, 26.030], ["M9", 222.480, 27.630], ["M9", 222.480, 29.230], ["M9", 222.480, 30.830], ["M9", 222.480, 32.430], ["M9", 222.480, 34.030], ["M9", 222.480, 35.630], ["M9", 222.480, 37.230], ["M9", 222.480, 122.830], ["M9", 222.480, 124.430], ["M9", 222.480, 126.030], ["M9", 222.480, 127.630], ["M9", 222.480, 129.230], ["M9", 222.480, 130.830], ["M9", 222.480, 132.430], ["M9", 222.480, 134.030], ["M9", 222.480, 135.630], ["M9", 222.480, 137.230], ["M9", 227.880, 22.830], ["M9", 227.880, 24.430], ["M9", 227.880, 26.030], ["M9", 227.880, 27.630], ["M9", 227.880, 29.230], ["M9", 227.880, 30.830], ["M9", 227.880, 32.430], ["M9", 227.880, 34.030], ["M9", 227.880, 35.630], ["M9", 227.880, 37.230], ["M9", 227.880, 122.830], ["M9", 227.880, 124.430], ["M9", 227.880, 126.030], ["M9", 227.880, 127.630], ["M9", 227.880, 129.230], ["M9", 227.880, 130.830], ["M9", 227.880, 132.430], ["M9", 227.880, 134.030], ["M9", 227.880, 135.630], ["M9", 227.880, 137.230], ["M9", 244.080, 72.830], ["M9", 244.080, 74.430], ["M9", 244.080, 76.030], ["M9", 244.080, 77.630], ["M9", 244.080, 79.230], ["M9", 244.080, 80.830], ["M9", 244.080, 82.430], ["M9", 244.080, 84.030], ["M9", 244.080, 85.630], ["M9", 244.080, 87.230], ["M9", 244.080, 172.830], ["M9", 244.080, 174.430], ["M9", 244.080, 176.030], ["M9", 244.080, 177.630], ["M9", 244.080, 179.230], ["M9", 244.080, 180.830], ["M9", 244.080, 182.430], ["M9", 244.080, 184.030], ["M9", 244.080, 185.630], ["M9", 244.080, 187.230], ["M9", 249.480, 72.830], ["M9", 249.480, 74.430], ["M9", 249.480, 76.030], ["M9", 249.480, 77.630], ["M9", 249.480, 79.230], ["M9", 249.480, 80.830], ["M9", 249.480, 82.430], ["M9", 249.480, 84.030], ["M9", 249.480, 85.630], ["M9", 249.480, 87.230], ["M9", 249.480, 172.830], ["M9", 249.480, 174.430], ["M9", 249.480, 176.030], ["M9", 249.480, 177.630], ["M9", 249.480, 179.230], ["M9", 249.480, 180.830], ["M9", 249.480, 182.430], ["M9", 249.480, 184.030], ["M9", 249.480, 185.630], ["M9", 249.480, 187.230], ["M9", 254.880, 72.830], ["M9", 254.880, 74.430], ["M9", 254.880, 76.030], ["M9", 254.880, 77.630], ["M9", 254.880, 79.230], ["M9", 254.880, 80.830], ["M9", 254.880, 82.430], ["M9", 254.880, 84.030], ["M9", 254.880, 85.630], ["M9", 254.880, 87.230], ["M9", 254.880, 172.830], ["M9", 254.880, 174.430], ["M9", 254.880, 176.030], ["M9", 254.880, 177.630], ["M9", 254.880, 179.230], ["M9", 254.880, 180.830], ["M9", 254.880, 182.430], ["M9", 254.880, 184.030], ["M9", 254.880, 185.630], ["M9", 254.880, 187.230]]
sources.VSS = [["M9", 19.980, 72.830], ["M9", 19.980, 74.430], ["M9", 19.980, 76.030], ["M9", 19.980, 77.630], ["M9", 19.980, 79.230], ["M9", 19.980, 80.830], ["M9", 19.980, 82.430], ["M9", 19.980, 84.030], ["M9", 19.980, 85.630], ["M9", 19.980, 87.230], ["M9", 19.980, 172.830], ["M9", 19.980, 174.430], ["M9", 19.980, 176.030], ["M9", 19.980, 177.630], ["M9", 19.980, 179.230], ["M9", 19.980, 180.830], ["M9", 19.980, 182.430], ["M9", 19.980, 184.030], ["M9", 19.980, 185.630], ["M9", 19.980, 187.230], ["M9", 25.380, 72.830], ["M9", 25.380, 74.430], ["M9", 25.380, 76.030], ["M9", 25.380, 77.630], ["M9", 25.380, 79.230], ["M9", 25.380, 80.830], ["M9", 25.380, 82.430], ["M9", 25.380, 84.030], ["M9", 25.380, 85.630], ["M9", 25.380, 87.230], ["M9", 25.380, 172.830], ["M9", 25.380, 174.430], ["M9", 25.380, 176.030], ["M9", 25.380, 177.630], ["M9", 25.380, 179.230], ["M9", 25.380, 180.830], ["M9", 25.380, 182.430], ["M9", 25.380, 184.030], ["M9", 25.380, 185.630], ["M9", 25.380, 187.230], ["M9", 30.780, 72.830], ["M9", 30.780, 74.430], ["M9", 30.780, 76.030], ["M9", 30.780, 77.630], ["M9", 30.780, 79.230], ["M9", 30.780, 80.830], ["M9", 30.780, 82.430], ["M9", 30.780, 84.030], ["M9", 30.780, 85.630], ["M9", 30.780, 87.230], ["M9", 30.780, 172.830], ["M9", 30.780, 174.430], ["M9", 30.780, 176.030], ["M9", 30.780, 177.630], ["M9", 30.780, 179.230], ["M9", 30.780, 180.830], ["M9", 30.780, 182.430], ["M9", 30.780, 184.030], ["M9", 30.780, 185.630], ["M9", 30.780, 187.230], ["M9", 41.580, 22.830], ["M9", 41.580, 24.430], ["M9", 41.580, 26.030], ["M9", 41.580, 27.630], ["M9", 41.580, 29.230], ["M9", 41.580, 30.830], ["M9", 41.580, 32.430], ["M9", 41.580, 34.030], ["M9", 41.580, 35.630], ["M9", 41.580, 37.230], ["M9", 41.580, 122.830], ["M9", 41.580, 124.430], ["M9", 41.580, 126.030], ["M9", 41.580, 127.630], ["M9", 41.580, 129.230], ["M9", 41.580, 130.830], ["M9", 41.580, 132.430], ["M9", 41.580, 134.030], ["M9", 41.580, 135.630], ["M9", 41.580, 137.230], ["M9", 46.980, 22.830], ["M9", 46.980, 24.430], ["M9", 46.980, 26.030], ["M9", 46.980, 27.630], ["M9", 46.980, 29.230], ["M9", 46.980, 30.830], ["M9", 46.980, 32.430], ["M9", 46.980, 34.030], ["M9", 46.980, 35.630], ["M9", 46.980, 37.230], ["M9", 46.980, 122.830], ["M9", 46.980, 124.430], ["M9", 46.980, 126.030], ["M9", 46.980, 127.630], ["M9", 46.980, 129.230], ["M9", 46.980, 130.830], ["M9", 46.980, 132.430], ["M9", 46.980, 134.030], ["M9", 46.980, 135.630], ["M9", 46.980, 137.230], ["M9", 52.380, 22.830], ["M9", 52.380, 24.430], ["M9", 52.380, 26.030], ["M9", 52.380, 27.630], ["M9", 52.380, 29.230], ["M9", 52.380, 30.830], ["M9", 52.380, 32.430], ["M9", 52.380, 34.030], ["M9", 52.380, 35.630], ["M9", 52.380, 37.230], ["M9", 52.380, 122.830], ["M9", 52.380, 124.430], ["M9", 52.380, 126.030], ["M9", 52.380, 127.630], ["M9", 52.380, 129.230], ["M9", 52.380, 130.830], ["M9", 52.380, 132.430], ["M9", 52.380, 134.030], ["M9", 52.380, 135.630], ["M9", 52.380, 137.230], ["M9", 68.580, 72.830], ["M9", 68.580, 74.430], ["M9", 68.580, 76.030], ["M9", 68.580, 77.630], ["M9", 68.580, 79.230], ["M9", 68.580, 80.830], ["M9", 68.580, 82.430], ["M9", 68.580, 84.030], ["M9", 68.580, 85.630], ["M9", 68.580, 87.230], ["M9", 68.580, 172.830], ["M9", 68.580, 174.430], ["M9", 68.580, 176.030], ["M9", 68.580, 177.630], ["M9", 68.580, 179.230], ["M9", 68.580, 180.830], ["M9", 68.580, 182.430], ["M9", 68.580, 184.030], ["M9", 68.580, 185.630], ["M9", 68.580, 187.230], ["M9", 73.980, 72.830], ["M9", 73.980, 74.430], ["M9", 73.980, 76.030], ["M9", 73.980, 77.630], ["M9", 73.980, 79.230], ["M9", 73.980, 80.830], ["M9", 73.980, 82.430], ["M9", 73.980, 84.030], ["M9", 73.980, 85.630], ["M9", 73.980, 87.230], ["M9", 73.980, 172.830], ["M9", 73.980, 174.430], ["M9", 73.980, 176.030], ["M9", 73.980, 177.630], ["M9", 73.980, 179.230], ["M9", 73.980, 180.830], ["M9", 73.980, 182.430], ["M9", 73.980, 184.030], ["M9", 73.980, 185.630], ["M9", 73.980, 187.230], ["M9", 79.380, 72.830], ["M9", 79.380, 74.430], ["M9", 79.380, 76.030], ["M9", 79.380, 77.630], ["M9", 79.380, 79.230], ["M9", 79.380, 80.830], ["M9", 79.380, 82.430], ["M9", 79.380, 84.030], ["M9", 79.380, 85.630], ["M9", 79.380, 87.230], ["M9", 79.380, 172.830], ["M9", 79.380, 174.430], ["M9", 79.380, 176.030], ["M9", 79.380, 177.630], ["M9", 79.380, 179.230], ["M9", 79.380, 180.830], ["M9", 79.380, 182.430], ["M9", 79.380, 184.030], ["M9", 79.380, 185.630], ["M9", 79.380, 187.230], ["M9", 95.580, 22.830], ["M9", 95.580, 24.430], ["M9", 95.580, 26.030], ["M9", 95.580, 27.630], ["M9", 95.580, 29.230], ["M9", 95.580, 30.830], ["M9", 95.580, 32.430], ["M9", 95.580, 34.030], ["M9", 95.580, 35.630], ["M9", 95.580, 37.230], ["M9", 95.580, 122.830], ["M9", 95.580, 124.430], ["M9", 95.580, 126.030], ["M9", 95.580, 127.630], ["M9", 95.580, 129.230], ["M9", 95.580, 130.830], ["M9", 95.580, 132.430], ["M9", 95.580, 134.030], ["M9", 95.580, 135.630], ["M9", 95.580, 137.230], ["M9", 100.980, 22.830], ["M9", 100.980, 24.430], ["M9", 100.980, 26.030], ["M9", 100.980, 27.630], ["M9", 100.980, 29.230], ["M9", 100.980, 30.830], ["M9", 100.980, 32.430], ["M9", 100.980, 34.030], ["M9", 100.980, 35.630], ["M9", 100.980, 37.230], ["M9", 100.980, 122.830], ["M9", 100.980, 124.430], ["M9", 100.980, 126.030], ["M9", 100.980, 127.630], ["M9", 100.980, 129.230], ["M9", 100.980, 130.830], ["M9", 100.980, 132.430], ["M9", 100.980, 134.030], ["M9", 100.980, 135.630], ["M9", 100.980, 137.230], ["M9", 106.380, 22.830], ["M9", 106.380, 24.430], ["M9", 106.380, 26.030], ["M9", 106.380, 27.630], ["M9", 106.380, 29.230], ["M9", 106.380, 30.830], ["M9", 106.380, 32.430], ["M9", 106.380, 34.030], ["M9", 106.380, 35.630], ["M9", 106.380, 37.230], ["M9", 106.380, 122.830], ["M9", 106.380, 124.430], ["M9", 106.380, 126.030], ["M9", 106.380, 127.630], ["M9", 106.380, 129.230], ["M9", 106.380, 130.830], ["M9", 106.380, 132.430], ["M9", 106.380, 134.030], ["M9", 106.380, 135.630], ["M9", 106.380, 137.230], ["M9", 117.180, 72.830], ["M9", 117.180, 74.430], ["M9", 117.180, 76.030], ["M9", 117.180, 77.630], ["M9", 117.180, 79.230], ["M9", 117.180, 80.830], ["M9", 117.180, 82.430], ["M9", 117.180, 84.030], ["M9", 117.180, 85.630], ["M9", 117.180, 87.230], ["M9", 117.180, 172.830], ["M9", 117.180, 174.430], ["M9", 117.180, 176.030], ["M9", 117.180, 177.630], ["M9", 117.180, 179.230], ["M9", 117.180, 180.830], ["M9", 117.180, 182.430], ["M9", 117.180, 184.030], ["M9", 117.180, 185.630], ["M9", 117.180, 187.230], ["M9", 122.580, 72.830], ["M9", 122.580, 74.430], ["M9", 122.580, 76.030], ["M9", 122.580, 77.630], ["M9", 122.580, 79.230], ["M9", 122.580, 80.830], ["M9", 122.580, 82.430], ["M9", 122.580, 84.030], ["M9", 122.580, 85.630], ["M9", 122.580, 87.230], ["M9", 122.580, 172.830], ["M9", 122.580, 174.430], ["M9", 122.580, 176.030], ["M9", 122.580, 177.630], ["M9", 122.580, 179.230], ["M9", 122.580, 180.830], ["M9", 122.580, 182.430], ["M9", 122.580, 184.030], ["M9", 122.580, 185.630], ["M9", 122.580, 187.230], ["M9", 127.980, 72.830], ["M9", 127.980, 74.430], ["M9", 127.980, 76.030], ["M9", 127.980, 77.630], ["M9", 127.980, 79.230], ["M9", 127.980, 80.830], ["M9", 127.980, 82.430], ["M9", 127.980, 84.030], ["M9", 127.980, 85.630], ["M9", 127.980, 87.230], ["M9", 127.980, 172.830], ["M9", 127.980, 174.430], ["M9", 127.980, 176.030], ["M9", 127.980, 177.630], ["M9", 127.980, 179.230], ["M9", 127.980, 180.830], ["M9", 127.980, 182.430], ["M9", 127.980, 184.030], ["M9", 127.980, 185.630], ["M9", 127.980, 187.230], ["M9", 144.180, 22.830], ["M9", 144.180, 24.430], ["M9", 144.180, 26.030], ["M9", 144.180, 27.630], ["M9", 144.180, 29.230], ["M9", 144.180, 30.830], ["M9", 144.180, 32.430], ["M9", 144.180, 34.030], ["M9", 144.180, 35.630], ["M9", 144.180, 37.230], ["M9", 144.180, 122.830], ["M9", 144.180, 124.430], ["M9", 144.180, 126.030], ["M9", 144.180, 127.630], ["M9", 144.180, 129.230], ["M9", 144.180, 130.830], ["M9", 144.180, 132.430], ["M9", 144.180, 134.030], ["M9", 144.180, 135.630], ["M9", 144.180, 137.230], ["M9", 149.580, 22.830], ["M9", 149.580, 24.430], ["M9", 149.580, 26.030], ["M9", 149.580, 27.630], ["M9", 149.580, 29.230], ["M9", 149.580, 30.830], ["M9", 149.580, 32.430], ["M9", 149.580, 34.030], ["M9", 149.580, 35.630], ["M9", 149.580, 37.230], ["M9", 149.580, 122.830], ["M9", 149.580, 124.430], ["M9", 149.580, 126.030], ["M9", 149.580, 127.630], ["M9", 149.580, 129.230], ["M9", 149.580, 130.830], ["M9", 149.580, 132.430], ["M9", 149.580, 134.030], ["M9", 149.580, 135.630], ["M9", 149.580, 137.230], ["M9", 154.980, 22.830], ["M9", 154.980, 24.430], ["M9", 154.980, 26.030], ["M9", 154.980, 27.630], ["M9", 154.980, 29.230], ["M9", 154.980, 30.830], ["M9", 154.980, 32.430], ["M9", 154.980, 34.030], ["M9", 154.980, 35.630], ["M9", 154.980, 37.230], ["M9", 154.980, 122.830], ["M9", 154.980, 124.430], ["M9", 154.980, 126.030], ["M9", 154.980, 127.630], ["M9", 154.980, 129.230], ["M9", 154.980, 130.830], ["M9", 154.980, 132.430], ["M9", 154.980, 134.030], ["M9", 154.980, 135.630], ["M9", 154.980, 137.230], ["M9", 165.780, 72.830], ["M9", 165.780, 74.430], ["M9", 165.780, 76.030], ["M9", 165.780, 77.630], ["M9", 165.780, 79.230], ["M9", 165.780, 80.830], ["M9", 165.780, 82.430], ["M9", 165.780, 84.030], ["M9", 165.780, 85.630], ["M9", 165.780, 87.230], ["M9", 165.780, 172.830], ["M9", 165.780, 174.430], ["M9", 165.780, 176.030], ["M9", 165.780, 177.630], ["M9", 165.780, 179.230], ["M9", 165.780, 180.830], ["M9", 165.780, 182.430], ["M9", 165.780, 184.030], ["M9", 165.780, 185.630], ["M9", 165.780, 187.230], ["M9", 171.180, 72.830], ["M9", 171.180, 74.430], ["M9", 171.180, 76.030], ["M9", 171.180, 77.630], ["M9", 171.180, 79.230], ["M9", 171.180, 80.830], ["M9", 171.180, 82.430], ["M9", 171.180, 84.030], ["M9", 171.180, 85.630], ["M9", 171.180, 87.230], ["M9", 171.180, 172.830], ["M9", 171.180, 174.430], ["M9", 171.180, 176.030], ["M9", 171.180, 177.630], ["M9", 171.180, 179.230], ["M9", 171.180, 180.830], ["M9", 171.180, 182.430], ["M9", 171.180, 184.030], ["M9", 171.180, 185.630], ["M9", 171.180, 187.230], ["M9", 176.580, 72.830], ["M9", 176.580, 74.430], ["M9", 176.580, 76.030], ["M9", 176.580, 77.630], ["M9", 176.580, 79.230], ["M9", 176.580, 80.830], ["M9", 176.580, 82.430], ["M9", 176.580, 84.030], ["M9", 176.580, 85.630], ["M9", 176.580, 87.230], ["M9", 176.580, 172.830], ["M9", 176.580, 174.430], ["M9", 176.580, 176.030], ["M9", 176.580, 177.630], ["M9", 176.580, 179.230], ["M9", 176.580, 180.830], ["M9", 176.580, 182.430], ["M9", 176.580, 184.030], ["M9", 176.580, 185.630], ["M9", 176.580, 187.230], ["M9", 192.780, 22.830], ["M9", 192.780, 24.430], ["M9", 192.780, 26.030], ["M9", 192.780, 27.630], ["M9", 192.780, 29.230], ["M9", 192.780, 30.830], ["M9", 192.780, 32.430], ["M9", 192.780, 34.030], ["M9", 192.780, 35.630], ["M9", 192.780, 37.230], ["M9", 192.780, 122.830], ["M9", 192.780, 124.430], ["M9", 192.780, 126.030], ["M9", 192.780, 127.630], ["M9", 192.780, 129.230], ["M9", 192.780, 130.830], ["M9", 192.780, 132.430], ["M9", 192.780, 134.030], ["M9", 192.780, 135.630], ["M9", 192.780, 137.230], ["M9", 198.180, 22.830], ["M9", 198.180, 24.430], ["M9", 198.180, 26.030], ["M9", 198.180, 27.630], ["M9", 198.180, 29.230], ["M9", 198.180, 30.830], ["M9", 198.180, 32.430], ["M9", 198.180, 34.030], ["M9", 198.180, 35.630], ["M9", 198.180, 37.230], ["M9", 198.180, 122.830], ["M9", 198.180, 124.430], ["M9", 198.180, 126.030], ["M9", 198.180, 127.630], ["M9", 198.180, 129.230], ["M9", 198.180, 130.830], ["M9", 198.180, 132.430], ["M9", 198.180, 134.030], ["M9", 198.180, 135.630], ["M9", 198.180, 137.230], ["M9", 203.580, 22.830], ["M9", 203.580, 24.430], ["M9", 203.580, 26.030], ["M9", 203.580, 27.630], ["M9", 203.580, 29.230], ["M9", 203.580, 30.830], ["M9", 203.580, 32.430], ["M9", 203.580, 34.030], ["M9", 203.580, 35.630], ["M9", 203.580, 37.230], ["M9", 203.580, 122.830], ["M9", 203.580, 124.430], ["M9", 203.580, 126.030], ["M9", 203.580, 127.630], ["M9", 203.580, 129.230], ["M9", 203.580, 130.830], ["M9", 203.580, 132.430], ["M9", 203.580, 134.030], ["M9", 203.580, 135.630], ["M9", 203.580, 137.230], ["M9", 219.780, 72.830], ["M9", 219.780, 74.430], ["M9", 219.780, 76.030], ["M9", 219.780, 77.630], ["M9", 219.780, 79.230], ["M9", 219.780, 80.830], ["M9", 219.780, 82.430], ["M9", 219.780, 84.030], ["M9", 219.780, 85.630], ["M9", 219.780, 87.230], ["M9", 219.780, 172.830], ["M9", 219.780, 174.430], ["M9", 219.780, 176.030], ["M9", 219.780, 177.630], ["M9", 219.780, 179.230], ["M9", 219.780, 180.830], ["M9", 219.780, 182.430], ["M9", 219.780, 184.030], ["M9", 219.780, 185.630], ["M9", 219.780, 187.230], ["M9", 225.180, 72.830], ["M9", 225.180, 74.430], ["M9", 225.180, 76.030], ["M9", 225.180, 77.630], ["M9", 225.180, 79.230], ["M9", 225.180, 80.830], ["M9", 225.180, 82.430], ["M9", 225.180, 84.030], ["M9", 225.180, 85.630], ["M9", 225.180, 87.230], ["M9", 225.180, 172.830], ["M9", 225.180, 174.430], ["M9", 225.180, 176.030], ["M9", 225.180, 177.630], ["M9", 225.180, 179.230], ["M9", 225.180, 180.830], ["M9", 225.180, 182.430], ["M9", 225.180, 184.030], ["M9", 225.180, 185.630], ["M9", 225.180, 187.230], ["M9", 230.580, 72.830], ["M9", 230.580, 74.430], ["M9", 230.580, 76.030], ["M9", 230.580, 77.630], ["M9", 230.580, 79.230], ["M9", 230.580, 80.830], ["M9", 230.580, 82.430], ["M9", 230.580, 84.030], ["M9", 230.580, 85.630], ["M9", 230.580, 87.230], ["M9", 230.580, 172.830], ["M9", 230.580, 174.430], ["M9", 230.580, 176.030], ["M9", 230.580, 177.630], ["M9", 230.580, 179.230], ["M9", 230.580, 180.830], ["M9", 230.580, 182.430], ["M9", 230.580, 184.030], ["M9", 230.580, 185.630], ["M9", 230.580, 187.230], ["M9", 241.380, 22.830], ["M9", 241.380, 24.430], ["M9", 241.380, 26.030], ["M9", 241.380, 27.630], ["M9", 241.380, 29.230], ["M9", 241.380, 30.830], ["M9", 241.380, 32.430], ["M9", 241.380, 34.030], ["M9", 241.380, 35.630], ["M9", 241.380, 37.230], ["M9", 241.380, 122.830], ["M9", 241.380, 124.430], ["M9", 241.380, 126.030], ["M9", 241.380, 127.630], ["M9", 241.380, 129.230], ["M9", 241.380, 130.830], ["M9", 241.380, 132.430], ["M9", 241.380, 134.030], ["M9", 241.380, 135.630], ["M9", 241.380, 137.230], ["M9", 246.780, 22.830], ["M9", 246.780, 24.430], ["M9", 246.780, 26.030], ["M9", 246.780, 27.630], ["M9", 246.780, 29.230], ["M9", 246.780, 30.830], ["M9", 246.780, 32.430], ["M9", 246.780, 34.030], ["M9", 246.780, 35.630], ["M9", 246.780, 37.230], ["M9", 246.780, 122.830], ["M9", 246.780, 124.430], ["M9", 246.780, 126.030], ["M9", 246.780, 127.630], ["M9", 246.780, 129.230], ["M9", 246.780, 130.830], ["M9", 246.780, 132.430], ["M9", 246.780, 134.030], ["M9", 246.780, 135.630], ["M9", 246.780, 137.230], ["M9", 252.180, 22.830], ["M9", 252.180, 24.430], ["M9", 252.180, 26.030], ["M9", 252.180, 27.630], ["M9", 252.180, 29.230], ["M9", 252.180, 30.830], ["M9", 252.180, 32.430], ["M9", 252.180, 34.030], ["M9", 252.180, 35.630], ["M9", 252.180, 37.230], ["M9", 252.180, 122.830], ["M9", 252.180, 124.430], ["M9", 252.180, 126.030], ["M9", 252.180, 127.630], ["M9", 252.180, 129.230], ["M9", 252.180, 130.830], ["M9", 252.180, 132.430], ["M9", 252.180, 134.030], ["M9", 252.180, 135.630], ["M9", 252.180, 137.230]]
