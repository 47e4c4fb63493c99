# Generated from the power grid by flow/lib/pdn.tcl through 'make power-sources'; do not edit.
[power]
sources.VDD = [["M9", 17.280, 20.940], ["M9", 17.280, 22.540], ["M9", 17.280, 24.140], ["M9", 17.280, 25.740], ["M9", 17.280, 27.340], ["M9", 17.280, 28.940], ["M9", 17.280, 30.540], ["M9", 17.280, 32.140], ["M9", 17.280, 33.740], ["M9", 17.280, 35.340], ["M9", 17.280, 120.940], ["M9", 17.280, 122.540], ["M9", 17.280, 124.140], ["M9", 17.280, 125.740], ["M9", 17.280, 127.340], ["M9", 17.280, 128.940], ["M9", 17.280, 130.540], ["M9", 17.280, 132.140], ["M9", 17.280, 133.740], ["M9", 17.280, 135.340], ["M9", 22.680, 20.940], ["M9", 22.680, 22.540], ["M9", 22.680, 24.140], ["M9", 22.680, 25.740], ["M9", 22.680, 27.340], ["M9", 22.680, 28.940], ["M9", 22.680, 30.540], ["M9", 22.680, 32.140], ["M9", 22.680, 33.740], ["M9", 22.680, 35.340], ["M9", 22.680, 120.940], ["M9", 22.680, 122.540], ["M9", 22.680, 124.140], ["M9", 22.680, 125.740], ["M9", 22.680, 127.340], ["M9", 22.680, 128.940], ["M9", 22.680, 130.540], ["M9", 22.680, 132.140], ["M9", 22.680, 133.740], ["M9", 22.680, 135.340], ["M9", 28.080, 20.940], ["M9", 28.080, 22.540], ["M9", 28.080, 24.140], ["M9", 28.080, 25.740], ["M9", 28.080, 27.340], ["M9", 28.080, 28.940], ["M9", 28.080, 30.540], ["M9", 28.080, 32.140], ["M9", 28.080, 33.740], ["M9", 28.080, 35.340], ["M9", 28.080, 120.940], ["M9", 28.080, 122.540], ["M9", 28.080, 124.140], ["M9", 28.080, 125.740], ["M9", 28.080, 127.340], ["M9", 28.080, 128.940], ["M9", 28.080, 130.540], ["M9", 28.080, 132.140], ["M9", 28.080, 133.740], ["M9", 28.080, 135.340], ["M9", 38.880, 70.940], ["M9", 38.880, 72.540], ["M9", 38.880, 74.140], ["M9", 38.880, 75.740], ["M9", 38.880, 77.340], ["M9", 38.880, 78.940], ["M9", 38.880, 80.540], ["M9", 38.880, 82.140], ["M9", 38.880, 83.740], ["M9", 38.880, 85.340], ["M9", 38.880, 170.940], ["M9", 38.880, 172.540], ["M9", 38.880, 174.140], ["M9", 38.880, 175.740], ["M9", 38.880, 177.340], ["M9", 38.880, 178.940], ["M9", 38.880, 180.540], ["M9", 38.880, 182.140], ["M9", 38.880, 183.740], ["M9", 38.880, 185.340], ["M9", 44.280, 70.940], ["M9", 44.280, 72.540], ["M9", 44.280, 74.140], ["M9", 44.280, 75.740], ["M9", 44.280, 77.340], ["M9", 44.280, 78.940], ["M9", 44.280, 80.540], ["M9", 44.280, 82.140], ["M9", 44.280, 83.740], ["M9", 44.280, 85.340], ["M9", 44.280, 170.940], ["M9", 44.280, 172.540], ["M9", 44.280, 174.140], ["M9", 44.280, 175.740], ["M9", 44.280, 177.340], ["M9", 44.280, 178.940], ["M9", 44.280, 180.540], ["M9", 44.280, 182.140], ["M9", 44.280, 183.740], ["M9", 44.280, 185.340], ["M9", 49.680, 70.940], ["M9", 49.680, 72.540], ["M9", 49.680, 74.140], ["M9", 49.680, 75.740], ["M9", 49.680, 77.340], ["M9", 49.680, 78.940], ["M9", 49.680, 80.540], ["M9", 49.680, 82.140], ["M9", 49.680, 83.740], ["M9", 49.680, 85.340], ["M9", 49.680, 170.940], ["M9", 49.680, 172.540], ["M9", 49.680, 174.140], ["M9", 49.680, 175.740], ["M9", 49.680, 177.340], ["M9", 49.680, 178.940], ["M9", 49.680, 180.540], ["M9", 49.680, 182.140], ["M9", 49.680, 183.740], ["M9", 49.680, 185.340], ["M9", 65.880, 20.940], ["M9", 65.880, 22.540], ["M9", 65.880, 24.140], ["M9", 65.880, 25.740], ["M9", 65.880, 27.340], ["M9", 65.880, 28.940], ["M9", 65.880, 30.540], ["M9", 65.880, 32.140], ["M9", 65.880, 33.740], ["M9", 65.880, 35.340], ["M9", 65.880, 120.940], ["M9", 65.880, 122.540], ["M9", 65.880, 124.140], ["M9", 65.880, 125.740], ["M9", 65.880, 127.340], ["M9", 65.880, 128.940], ["M9", 65.880, 130.540], ["M9", 65.880, 132.140], ["M9", 65.880, 133.740], ["M9", 65.880, 135.340], ["M9", 71.280, 20.940], ["M9", 71.280, 22.540], ["M9", 71.280, 24.140], ["M9", 71.280, 25.740], ["M9", 71.280, 27.340], ["M9", 71.280, 28.940], ["M9", 71.280, 30.540], ["M9", 71.280, 32.140], ["M9", 71.280, 33.740], ["M9", 71.280, 35.340], ["M9", 71.280, 120.940], ["M9", 71.280, 122.540], ["M9", 71.280, 124.140], ["M9", 71.280, 125.740], ["M9", 71.280, 127.340], ["M9", 71.280, 128.940], ["M9", 71.280, 130.540], ["M9", 71.280, 132.140], ["M9", 71.280, 133.740], ["M9", 71.280, 135.340], ["M9", 76.680, 20.940], ["M9", 76.680, 22.540], ["M9", 76.680, 24.140], ["M9", 76.680, 25.740], ["M9", 76.680, 27.340], ["M9", 76.680, 28.940], ["M9", 76.680, 30.540], ["M9", 76.680, 32.140], ["M9", 76.680, 33.740], ["M9", 76.680, 35.340], ["M9", 76.680, 120.940], ["M9", 76.680, 122.540], ["M9", 76.680, 124.140], ["M9", 76.680, 125.740], ["M9", 76.680, 127.340], ["M9", 76.680, 128.940], ["M9", 76.680, 130.540], ["M9", 76.680, 132.140], ["M9", 76.680, 133.740], ["M9", 76.680, 135.340], ["M9", 92.880, 70.940], ["M9", 92.880, 72.540], ["M9", 92.880, 74.140], ["M9", 92.880, 75.740], ["M9", 92.880, 77.340], ["M9", 92.880, 78.940], ["M9", 92.880, 80.540], ["M9", 92.880, 82.140], ["M9", 92.880, 83.740], ["M9", 92.880, 85.340], ["M9", 92.880, 170.940], ["M9", 92.880, 172.540], ["M9", 92.880, 174.140], ["M9", 92.880, 175.740], ["M9", 92.880, 177.340], ["M9", 92.880, 178.940], ["M9", 92.880, 180.540], ["M9", 92.880, 182.140], ["M9", 92.880, 183.740], ["M9", 92.880, 185.340], ["M9", 98.280, 70.940], ["M9", 98.280, 72.540], ["M9", 98.280, 74.140], ["M9", 98.280, 75.740], ["M9", 98.280, 77.340], ["M9", 98.280, 78.940], ["M9", 98.280, 80.540], ["M9", 98.280, 82.140], ["M9", 98.280, 83.740], ["M9", 98.280, 85.340], ["M9", 98.280, 170.940], ["M9", 98.280, 172.540], ["M9", 98.280, 174.140], ["M9", 98.280, 175.740], ["M9", 98.280, 177.340], ["M9", 98.280, 178.940], ["M9", 98.280, 180.540], ["M9", 98.280, 182.140], ["M9", 98.280, 183.740], ["M9", 98.280, 185.340], ["M9", 103.680, 70.940], ["M9", 103.680, 72.540], ["M9", 103.680, 74.140], ["M9", 103.680, 75.740], ["M9", 103.680, 77.340], ["M9", 103.680, 78.940], ["M9", 103.680, 80.540], ["M9", 103.680, 82.140], ["M9", 103.680, 83.740], ["M9", 103.680, 85.340], ["M9", 103.680, 170.940], ["M9", 103.680, 172.540], ["M9", 103.680, 174.140], ["M9", 103.680, 175.740], ["M9", 103.680, 177.340], ["M9", 103.680, 178.940], ["M9", 103.680, 180.540], ["M9", 103.680, 182.140], ["M9", 103.680, 183.740], ["M9", 103.680, 185.340], ["M9", 114.480, 20.940], ["M9", 114.480, 22.540], ["M9", 114.480, 24.140], ["M9", 114.480, 25.740], ["M9", 114.480, 27.340], ["M9", 114.480, 28.940], ["M9", 114.480, 30.540], ["M9", 114.480, 32.140], ["M9", 114.480, 33.740], ["M9", 114.480, 35.340], ["M9", 114.480, 120.940], ["M9", 114.480, 122.540], ["M9", 114.480, 124.140], ["M9", 114.480, 125.740], ["M9", 114.480, 127.340], ["M9", 114.480, 128.940], ["M9", 114.480, 130.540], ["M9", 114.480, 132.140], ["M9", 114.480, 133.740], ["M9", 114.480, 135.340], ["M9", 119.880, 20.940], ["M9", 119.880, 22.540], ["M9", 119.880, 24.140], ["M9", 119.880, 25.740], ["M9", 119.880, 27.340], ["M9", 119.880, 28.940], ["M9", 119.880, 30.540], ["M9", 119.880, 32.140], ["M9", 119.880, 33.740], ["M9", 119.880, 35.340], ["M9", 119.880, 120.940], ["M9", 119.880, 122.540], ["M9", 119.880, 124.140], ["M9", 119.880, 125.740], ["M9", 119.880, 127.340], ["M9", 119.880, 128.940], ["M9", 119.880, 130.540], ["M9", 119.880, 132.140], ["M9", 119.880, 133.740], ["M9", 119.880, 135.340], ["M9", 125.280, 20.940], ["M9", 125.280, 22.540], ["M9", 125.280, 24.140], ["M9", 125.280, 25.740], ["M9", 125.280, 27.340], ["M9", 125.280, 28.940], ["M9", 125.280, 30.540], ["M9", 125.280, 32.140], ["M9", 125.280, 33.740], ["M9", 125.280, 35.340], ["M9", 125.280, 120.940], ["M9", 125.280, 122.540], ["M9", 125.280, 124.140], ["M9", 125.280, 125.740], ["M9", 125.280, 127.340], ["M9", 125.280, 128.940], ["M9", 125.280, 130.540], ["M9", 125.280, 132.140], ["M9", 125.280, 133.740], ["M9", 125.280, 135.340], ["M9", 141.480, 70.940], ["M9", 141.480, 72.540], ["M9", 141.480, 74.140], ["M9", 141.480, 75.740], ["M9", 141.480, 77.340], ["M9", 141.480, 78.940], ["M9", 141.480, 80.540], ["M9", 141.480, 82.140], ["M9", 141.480, 83.740], ["M9", 141.480, 85.340], ["M9", 141.480, 170.940], ["M9", 141.480, 172.540], ["M9", 141.480, 174.140], ["M9", 141.480, 175.740], ["M9", 141.480, 177.340], ["M9", 141.480, 178.940], ["M9", 141.480, 180.540], ["M9", 141.480, 182.140], ["M9", 141.480, 183.740], ["M9", 141.480, 185.340], ["M9", 146.880, 70.940], ["M9", 146.880, 72.540], ["M9", 146.880, 74.140], ["M9", 146.880, 75.740], ["M9", 146.880, 77.340], ["M9", 146.880, 78.940], ["M9", 146.880, 80.540], ["M9", 146.880, 82.140], ["M9", 146.880, 83.740], ["M9", 146.880, 85.340], ["M9", 146.880, 170.940], ["M9", 146.880, 172.540], ["M9", 146.880, 174.140], ["M9", 146.880, 175.740], ["M9", 146.880, 177.340], ["M9", 146.880, 178.940], ["M9", 146.880, 180.540], ["M9", 146.880, 182.140], ["M9", 146.880, 183.740], ["M9", 146.880, 185.340], ["M9", 152.280, 70.940], ["M9", 152.280, 72.540], ["M9", 152.280, 74.140], ["M9", 152.280, 75.740], ["M9", 152.280, 77.340], ["M9", 152.280, 78.940], ["M9", 152.280, 80.540], ["M9", 152.280, 82.140], ["M9", 152.280, 83.740], ["M9", 152.280, 85.340], ["M9", 152.280, 170.940], ["M9", 152.280, 172.540], ["M9", 152.280, 174.140], ["M9", 152.280, 175.740], ["M9", 152.280, 177.340], ["M9", 152.280, 178.940], ["M9", 152.280, 180.540], ["M9", 152.280, 182.140], ["M9", 152.280, 183.740], ["M9", 152.280, 185.340], ["M9", 168.480, 20.940], ["M9", 168.480, 22.540], ["M9", 168.480, 24.140], ["M9", 168.480, 25.740], ["M9", 168.480, 27.340], ["M9", 168.480, 28.940], ["M9", 168.480, 30.540], ["M9", 168.480, 32.140], ["M9", 168.480, 33.740], ["M9", 168.480, 35.340], ["M9", 168.480, 120.940], ["M9", 168.480, 122.540], ["M9", 168.480, 124.140], ["M9", 168.480, 125.740], ["M9", 168.480, 127.340], ["M9", 168.480, 128.940], ["M9", 168.480, 130.540], ["M9", 168.480, 132.140], ["M9", 168.480, 133.740], ["M9", 168.480, 135.340], ["M9", 173.880, 20.940], ["M9", 173.880, 22.540], ["M9", 173.880, 24.140], ["M9", 173.880, 25.740], ["M9", 173.880, 27.340], ["M9", 173.880, 28.940], ["M9", 173.880, 30.540], ["M9", 173.880, 32.140], ["M9", 173.880, 33.740], ["M9", 173.880, 35.340], ["M9", 173.880, 120.940], ["M9", 173.880, 122.540], ["M9", 173.880, 124.140], ["M9", 173.880, 125.740], ["M9", 173.880, 127.340], ["M9", 173.880, 128.940], ["M9", 173.880, 130.540], ["M9", 173.880, 132.140], ["M9", 173.880, 133.740], ["M9", 173.880, 135.340], ["M9", 190.080, 70.940], ["M9", 190.080, 72.540], ["M9", 190.080, 74.140], ["M9", 190.080, 75.740], ["M9", 190.080, 77.340], ["M9", 190.080, 78.940], ["M9", 190.080, 80.540], ["M9", 190.080, 82.140], ["M9", 190.080, 83.740], ["M9", 190.080, 85.340], ["M9", 190.080, 170.940], ["M9", 190.080, 172.540], ["M9", 190.080, 174.140], ["M9", 190.080, 175.740], ["M9", 190.080, 177.340], ["M9", 190.080, 178.940], ["M9", 190.080, 180.540], ["M9", 190.080, 182.140], ["M9", 190.080, 183.740], ["M9", 190.080, 185.340], ["M9", 195.480, 70.940], ["M9", 195.480, 72.540], ["M9", 195.480, 74.140], ["M9", 195.480, 75.740], ["M9", 195.480, 77.340], ["M9", 195.480, 78.940], ["M9", 195.480, 80.540], ["M9", 195.480, 82.140], ["M9", 195.480, 83.740], ["M9", 195.480, 85.340], ["M9", 195.480, 170.940], ["M9", 195.480, 172.540], ["M9", 195.480, 174.140], ["M9", 195.480, 175.740], ["M9", 195.480, 177.340], ["M9", 195.480, 178.940], ["M9", 195.480, 180.540], ["M9", 195.480, 182.140], ["M9", 195.480, 183.740], ["M9", 195.480, 185.340], ["M9", 200.880, 70.940], ["M9", 200.880, 72.540], ["M9", 200.880, 74.140], ["M9", 200.880, 75.740], ["M9", 200.880, 77.340], ["M9", 200.880, 78.940], ["M9", 200.880, 80.540], ["M9", 200.880, 82.140], ["M9", 200.880, 83.740], ["M9", 200.880, 85.340], ["M9", 200.880, 170.940], ["M9", 200.880, 172.540], ["M9", 200.880, 174.140], ["M9", 200.880, 175.740], ["M9", 200.880, 177.340], ["M9", 200.880, 178.940], ["M9", 200.880, 180.540], ["M9", 200.880, 182.140], ["M9", 200.880, 183.740], ["M9", 200.880, 185.340], ["M9", 217.080, 20.940], ["M9", 217.080, 22.540], ["M9", 217.080, 24.140], ["M9", 217.080, 25.740], ["M9", 217.080, 27.340], ["M9", 217.080, 28.940], ["M9", 217.080, 30.540], ["M9", 217.080, 32.140], ["M9", 217.080, 33.740], ["M9", 217.080, 35.340], ["M9", 217.080, 120.940], ["M9", 217.080, 122.540], ["M9", 217.080, 124.140], ["M9", 217.080, 125.740], ["M9", 217.080, 127.340], ["M9", 217.080, 128.940], ["M9", 217.080, 130.540], ["M9", 217.080, 132.140], ["M9", 217.080, 133.740], ["M9", 217.080, 135.340], ["M9", 222.480, 20.940], ["M9", 222.480, 22.540], ["M9", 222.480, 24.140], ["M9", 222.480, 25.740], ["M9", 222.480, 27.340], ["M9", 222.480, 28.940], ["M9", 222.480, 30.540], ["M9", 222.480, 32.140], ["M9", 222.480, 33.740], ["M9", 222.480, 35.340], ["M9", 222.480, 120.940], ["M9", 222.480, 122.540], ["M9", 222.480, 124.140], ["M9", 222.480, 125.740], ["M9", 222.480, 127.340], ["M9", 222.480, 128.940], ["M9", 222.480, 130.540], ["M9", 222.480, 132.140], ["M9", 222.480, 133.740], ["M9", 222.480, 135.340], ["M9", 227.880, 20.940], ["M9", 227.880, 22.540], ["M9", 227.880, 24.140], ["M9", 227.880, 25.740], ["M9", 227.880, 27.340], ["M9", 227.880, 28.940], ["M9", 227.880, 30.540], ["M9", 227.880, 32.140], ["M9", 227.880, 33.740], ["M9", 227.880, 35.340], ["M9", 227.880, 120.940], ["M9", 227.880, 122.540], ["M9", 227.880, 124.140], ["M9", 227.880, 125.740], ["M9", 227.880, 127.340], ["M9", 227.880, 128.940], ["M9", 227.880, 130.540], ["M9", 227.880, 132.140], ["M9", 227.880, 133.740], ["M9", 227.880, 135.340], ["M9", 238.680, 70.940], ["M9", 238.680, 72.540], ["M9", 238.680, 74.140], ["M9", 238.680, 75.740], ["M9", 238.680, 77.340], ["M9", 238.680, 78.940], ["M9", 238.680, 80.540], ["M9", 238.680, 82.140], ["M9", 238.680, 83.740], ["M9", 238.680, 85.340], ["M9", 238.680, 170.940], ["M9", 238.680, 172.540], ["M9", 238.680, 174.140], ["M9", 238.680, 175.740], ["M9", 238.680, 177.340], ["M9", 238.680, 178.940], ["M9", 238.680, 180.540], ["M9", 238.680, 182.140], ["M9", 238.680, 183.740], ["M9", 238.680, 185.340], ["M9", 244.080, 70.940], ["M9", 244.080, 72.540], ["M9", 244.080, 74.140], ["M9", 244.080, 75.740], ["M9", 244.080, 77.340], ["M9", 244.080, 78.940], ["M9", 244.080, 80.540], ["M9", 244.080, 82.140], ["M9", 244.080, 83.740], ["M9", 244.080, 85.340], ["M9", 244.080, 170.940], ["M9", 244.080, 172.540], ["M9", 244.080, 174.140], ["M9", 244.080, 175.740], ["M9", 244.080, 177.340], ["M9", 244.080, 178.940], ["M9", 244.080, 180.540], ["M9", 244.080, 182.140], ["M9", 244.080, 183.740], ["M9", 244.080, 185.340], ["M9", 249.480, 70.940], ["M9", 249.480, 72.540], ["M9", 249.480, 74.140], ["M9", 249.480, 75.740], ["M9", 249.480, 77.340], ["M9", 249.480, 78.940], ["M9", 249.480, 80.540], ["M9", 249.480, 82.140], ["M9", 249.480, 83.740], ["M9", 249.480, 85.340], ["M9", 249.480, 170.940], ["M9", 249.480, 172.540], ["M9", 249.480, 174.140], ["M9", 249.480, 175.740], ["M9", 249.480, 177.340], ["M9", 249.480, 178.940], ["M9", 249.480, 180.540], ["M9", 249.480, 182.140], ["M9", 249.480, 183.740], ["M9", 249.480, 185.340]]
sources.VSS = [["M9", 14.580, 70.940], ["M9", 14.580, 72.540], ["M9", 14.580, 74.140], ["M9", 14.580, 75.740], ["M9", 14.580, 77.340], ["M9", 14.580, 78.940], ["M9", 14.580, 80.540], ["M9", 14.580, 82.140], ["M9", 14.580, 83.740], ["M9", 14.580, 85.340], ["M9", 14.580, 170.940], ["M9", 14.580, 172.540], ["M9", 14.580, 174.140], ["M9", 14.580, 175.740], ["M9", 14.580, 177.340], ["M9", 14.580, 178.940], ["M9", 14.580, 180.540], ["M9", 14.580, 182.140], ["M9", 14.580, 183.740], ["M9", 14.580, 185.340], ["M9", 19.980, 70.940], ["M9", 19.980, 72.540], ["M9", 19.980, 74.140], ["M9", 19.980, 75.740], ["M9", 19.980, 77.340], ["M9", 19.980, 78.940], ["M9", 19.980, 80.540], ["M9", 19.980, 82.140], ["M9", 19.980, 83.740], ["M9", 19.980, 85.340], ["M9", 19.980, 170.940], ["M9", 19.980, 172.540], ["M9", 19.980, 174.140], ["M9", 19.980, 175.740], ["M9", 19.980, 177.340], ["M9", 19.980, 178.940], ["M9", 19.980, 180.540], ["M9", 19.980, 182.140], ["M9", 19.980, 183.740], ["M9", 19.980, 185.340], ["M9", 25.380, 70.940], ["M9", 25.380, 72.540], ["M9", 25.380, 74.140], ["M9", 25.380, 75.740], ["M9", 25.380, 77.340], ["M9", 25.380, 78.940], ["M9", 25.380, 80.540], ["M9", 25.380, 82.140], ["M9", 25.380, 83.740], ["M9", 25.380, 85.340], ["M9", 25.380, 170.940], ["M9", 25.380, 172.540], ["M9", 25.380, 174.140], ["M9", 25.380, 175.740], ["M9", 25.380, 177.340], ["M9", 25.380, 178.940], ["M9", 25.380, 180.540], ["M9", 25.380, 182.140], ["M9", 25.380, 183.740], ["M9", 25.380, 185.340], ["M9", 41.580, 20.940], ["M9", 41.580, 22.540], ["M9", 41.580, 24.140], ["M9", 41.580, 25.740], ["M9", 41.580, 27.340], ["M9", 41.580, 28.940], ["M9", 41.580, 30.540], ["M9", 41.580, 32.140], ["M9", 41.580, 33.740], ["M9", 41.580, 35.340], ["M9", 41.580, 120.940], ["M9", 41.580, 122.540], ["M9", 41.580, 124.140], ["M9", 41.580, 125.740], ["M9", 41.580, 127.340], ["M9", 41.580, 128.940], ["M9", 41.580, 130.540], ["M9", 41.580, 132.140], ["M9", 41.580, 133.740], ["M9", 41.580, 135.340], ["M9", 46.980, 20.940], ["M9", 46.980, 22.540], ["M9", 46.980, 24.140], ["M9", 46.980, 25.740], ["M9", 46.980, 27.340], ["M9", 46.980, 28.940], ["M9", 46.980, 30.540], ["M9", 46.980, 32.140], ["M9", 46.980, 33.740], ["M9", 46.980, 35.340], ["M9", 46.980, 120.940], ["M9", 46.980, 122.540], ["M9", 46.980, 124.140], ["M9", 46.980, 125.740], ["M9", 46.980, 127.340], ["M9", 46.980, 128.940], ["M9", 46.980, 130.540], ["M9", 46.980, 132.140], ["M9", 46.980, 133.740], ["M9", 46.980, 135.340], ["M9", 52.380, 20.940], ["M9", 52.380, 22.540], ["M9", 52.380, 24.140], ["M9", 52.380, 25.740], ["M9", 52.380, 27.340], ["M9", 52.380, 28.940], ["M9", 52.380, 30.540], ["M9", 52.380, 32.140], ["M9", 52.380, 33.740], ["M9", 52.380, 35.340], ["M9", 52.380, 120.940], ["M9", 52.380, 122.540], ["M9", 52.380, 124.140], ["M9", 52.380, 125.740], ["M9", 52.380, 127.340], ["M9", 52.380, 128.940], ["M9", 52.380, 130.540], ["M9", 52.380, 132.140], ["M9", 52.380, 133.740], ["M9", 52.380, 135.340], ["M9", 68.580, 70.940], ["M9", 68.580, 72.540], ["M9", 68.580, 74.140], ["M9", 68.580, 75.740], ["M9", 68.580, 77.340], ["M9", 68.580, 78.940], ["M9", 68.580, 80.540], ["M9", 68.580, 82.140], ["M9", 68.580, 83.740], ["M9", 68.580, 85.340], ["M9", 68.580, 170.940], ["M9", 68.580, 172.540], ["M9", 68.580, 174.140], ["M9", 68.580, 175.740], ["M9", 68.580, 177.340], ["M9", 68.580, 178.940], ["M9", 68.580, 180.540], ["M9", 68.580, 182.140], ["M9", 68.580, 183.740], ["M9", 68.580, 185.340], ["M9", 73.980, 70.940], ["M9", 73.980, 72.540], ["M9", 73.980, 74.140], ["M9", 73.980, 75.740], ["M9", 73.980, 77.340], ["M9", 73.980, 78.940], ["M9", 73.980, 80.540], ["M9", 73.980, 82.140], ["M9", 73.980, 83.740], ["M9", 73.980, 85.340], ["M9", 73.980, 170.940], ["M9", 73.980, 172.540], ["M9", 73.980, 174.140], ["M9", 73.980, 175.740], ["M9", 73.980, 177.340], ["M9", 73.980, 178.940], ["M9", 73.980, 180.540], ["M9", 73.980, 182.140], ["M9", 73.980, 183.740], ["M9", 73.980, 185.340], ["M9", 90.180, 20.940], ["M9", 90.180, 22.540], ["M9", 90.180, 24.140], ["M9", 90.180, 25.740], ["M9", 90.180, 27.340], ["M9", 90.180, 28.940], ["M9", 90.180, 30.540], ["M9", 90.180, 32.140], ["M9", 90.180, 33.740], ["M9", 90.180, 35.340], ["M9", 90.180, 120.940], ["M9", 90.180, 122.540], ["M9", 90.180, 124.140], ["M9", 90.180, 125.740], ["M9", 90.180, 127.340], ["M9", 90.180, 128.940], ["M9", 90.180, 130.540], ["M9", 90.180, 132.140], ["M9", 90.180, 133.740], ["M9", 90.180, 135.340], ["M9", 95.580, 20.940], ["M9", 95.580, 22.540], ["M9", 95.580, 24.140], ["M9", 95.580, 25.740], ["M9", 95.580, 27.340], ["M9", 95.580, 28.940], ["M9", 95.580, 30.540], ["M9", 95.580, 32.140], ["M9", 95.580, 33.740], ["M9", 95.580, 35.340], ["M9", 95.580, 120.940], ["M9", 95.580, 122.540], ["M9", 95.580, 124.140], ["M9", 95.580, 125.740], ["M9", 95.580, 127.340], ["M9", 95.580, 128.940], ["M9", 95.580, 130.540], ["M9", 95.580, 132.140], ["M9", 95.580, 133.740], ["M9", 95.580, 135.340], ["M9", 100.980, 20.940], ["M9", 100.980, 22.540], ["M9", 100.980, 24.140], ["M9", 100.980, 25.740], ["M9", 100.980, 27.340], ["M9", 100.980, 28.940], ["M9", 100.980, 30.540], ["M9", 100.980, 32.140], ["M9", 100.980, 33.740], ["M9", 100.980, 35.340], ["M9", 100.980, 120.940], ["M9", 100.980, 122.540], ["M9", 100.980, 124.140], ["M9", 100.980, 125.740], ["M9", 100.980, 127.340], ["M9", 100.980, 128.940], ["M9", 100.980, 130.540], ["M9", 100.980, 132.140], ["M9", 100.980, 133.740], ["M9", 100.980, 135.340], ["M9", 117.180, 70.940], ["M9", 117.180, 72.540], ["M9", 117.180, 74.140], ["M9", 117.180, 75.740], ["M9", 117.180, 77.340], ["M9", 117.180, 78.940], ["M9", 117.180, 80.540], ["M9", 117.180, 82.140], ["M9", 117.180, 83.740], ["M9", 117.180, 85.340], ["M9", 117.180, 170.940], ["M9", 117.180, 172.540], ["M9", 117.180, 174.140], ["M9", 117.180, 175.740], ["M9", 117.180, 177.340], ["M9", 117.180, 178.940], ["M9", 117.180, 180.540], ["M9", 117.180, 182.140], ["M9", 117.180, 183.740], ["M9", 117.180, 185.340], ["M9", 122.580, 70.940], ["M9", 122.580, 72.540], ["M9", 122.580, 74.140], ["M9", 122.580, 75.740], ["M9", 122.580, 77.340], ["M9", 122.580, 78.940], ["M9", 122.580, 80.540], ["M9", 122.580, 82.140], ["M9", 122.580, 83.740], ["M9", 122.580, 85.340], ["M9", 122.580, 170.940], ["M9", 122.580, 172.540], ["M9", 122.580, 174.140], ["M9", 122.580, 175.740], ["M9", 122.580, 177.340], ["M9", 122.580, 178.940], ["M9", 122.580, 180.540], ["M9", 122.580, 182.140], ["M9", 122.580, 183.740], ["M9", 122.580, 185.340], ["M9", 127.980, 70.940], ["M9", 127.980, 72.540], ["M9", 127.980, 74.140], ["M9", 127.980, 75.740], ["M9", 127.980, 77.340], ["M9", 127.980, 78.940], ["M9", 127.980, 80.540], ["M9", 127.980, 82.140], ["M9", 127.980, 83.740], ["M9", 127.980, 85.340], ["M9", 127.980, 170.940], ["M9", 127.980, 172.540], ["M9", 127.980, 174.140], ["M9", 127.980, 175.740], ["M9", 127.980, 177.340], ["M9", 127.980, 178.940], ["M9", 127.980, 180.540], ["M9", 127.980, 182.140], ["M9", 127.980, 183.740], ["M9", 127.980, 185.340], ["M9", 138.780, 20.940], ["M9", 138.780, 22.540], ["M9", 138.780, 24.140], ["M9", 138.780, 25.740], ["M9", 138.780, 27.340], ["M9", 138.780, 28.940], ["M9", 138.780, 30.540], ["M9", 138.780, 32.140], ["M9", 138.780, 33.740], ["M9", 138.780, 35.340], ["M9", 138.780, 120.940], ["M9", 138.780, 122.540], ["M9", 138.780, 124.140], ["M9", 138.780, 125.740], ["M9", 138.780, 127.340], ["M9", 138.780, 128.940], ["M9", 138.780, 130.540], ["M9", 138.780, 132.140], ["M9", 138.780, 133.740], ["M9", 138.780, 135.340], ["M9", 144.180, 20.940], ["M9", 144.180, 22.540], ["M9", 144.180, 24.140], ["M9", 144.180, 25.740], ["M9", 144.180, 27.340], ["M9", 144.180, 28.940], ["M9", 144.180, 30.540], ["M9", 144.180, 32.140], ["M9", 144.180, 33.740], ["M9", 144.180, 35.340], ["M9", 144.180, 120.940], ["M9", 144.180, 122.540], ["M9", 144.180, 124.140], ["M9", 144.180, 125.740], ["M9", 144.180, 127.340], ["M9", 144.180, 128.940], ["M9", 144.180, 130.540], ["M9", 144.180, 132.140], ["M9", 144.180, 133.740], ["M9", 144.180, 135.340], ["M9", 149.580, 20.940], ["M9", 149.580, 22.540], ["M9", 149.580, 24.140], ["M9", 149.580, 25.740], ["M9", 149.580, 27.340], ["M9", 149.580, 28.940], ["M9", 149.580, 30.540], ["M9", 149.580, 32.140], ["M9", 149.580, 33.740], ["M9", 149.580, 35.340], ["M9", 149.580, 120.940], ["M9", 149.580, 122.540], ["M9", 149.580, 124.140], ["M9", 149.580, 125.740], ["M9", 149.580, 127.340], ["M9", 149.580, 128.940], ["M9", 149.580, 130.540], ["M9", 149.580, 132.140], ["M9", 149.580, 133.740], ["M9", 149.580, 135.340], ["M9", 165.780, 70.940], ["M9", 165.780, 72.540], ["M9", 165.780, 74.140], ["M9", 165.780, 75.740], ["M9", 165.780, 77.340], ["M9", 165.780, 78.940], ["M9", 165.780, 80.540], ["M9", 165.780, 82.140], ["M9", 165.780, 83.740], ["M9", 165.780, 85.340], ["M9", 165.780, 170.940], ["M9", 165.780, 172.540], ["M9", 165.780, 174.140], ["M9", 165.780, 175.740], ["M9", 165.780, 177.340], ["M9", 165.780, 178.940], ["M9", 165.780, 180.540], ["M9", 165.780, 182.140], ["M9", 165.780, 183.740], ["M9", 165.780, 185.340], ["M9", 171.180, 70.940], ["M9", 171.180, 72.540], ["M9", 171.180, 74.140], ["M9", 171.180, 75.740], ["M9", 171.180, 77.340], ["M9", 171.180, 78.940], ["M9", 171.180, 80.540], ["M9", 171.180, 82.140], ["M9", 171.180, 83.740], ["M9", 171.180, 85.340], ["M9", 171.180, 170.940], ["M9", 171.180, 172.540], ["M9", 171.180, 174.140], ["M9", 171.180, 175.740], ["M9", 171.180, 177.340], ["M9", 171.180, 178.940], ["M9", 171.180, 180.540], ["M9", 171.180, 182.140], ["M9", 171.180, 183.740], ["M9", 171.180, 185.340], ["M9", 176.580, 70.940], ["M9", 176.580, 72.540], ["M9", 176.580, 74.140], ["M9", 176.580, 75.740], ["M9", 176.580, 77.340], ["M9", 176.580, 78.940], ["M9", 176.580, 80.540], ["M9", 176.580, 82.140], ["M9", 176.580, 83.740], ["M9", 176.580, 85.340], ["M9", 176.580, 170.940], ["M9", 176.580, 172.540], ["M9", 176.580, 174.140], ["M9", 176.580, 175.740], ["M9", 176.580, 177.340], ["M9", 176.580, 178.940], ["M9", 176.580, 180.540], ["M9", 176.580, 182.140], ["M9", 176.580, 183.740], ["M9", 176.580, 185.340], ["M9", 192.780, 20.940], ["M9", 192.780, 22.540], ["M9", 192.780, 24.140], ["M9", 192.780, 25.740], ["M9", 192.780, 27.340], ["M9", 192.780, 28.940], ["M9", 192.780, 30.540], ["M9", 192.780, 32.140], ["M9", 192.780, 33.740], ["M9", 192.780, 35.340], ["M9", 192.780, 120.940], ["M9", 192.780, 122.540], ["M9", 192.780, 124.140], ["M9", 192.780, 125.740], ["M9", 192.780, 127.340], ["M9", 192.780, 128.940], ["M9", 192.780, 130.540], ["M9", 192.780, 132.140], ["M9", 192.780, 133.740], ["M9", 192.780, 135.340], ["M9", 198.180, 20.940], ["M9", 198.180, 22.540], ["M9", 198.180, 24.140], ["M9", 198.180, 25.740], ["M9", 198.180, 27.340], ["M9", 198.180, 28.940], ["M9", 198.180, 30.540], ["M9", 198.180, 32.140], ["M9", 198.180, 33.740], ["M9", 198.180, 35.340], ["M9", 198.180, 120.940], ["M9", 198.180, 122.540], ["M9", 198.180, 124.140], ["M9", 198.180, 125.740], ["M9", 198.180, 127.340], ["M9", 198.180, 128.940], ["M9", 198.180, 130.540], ["M9", 198.180, 132.140], ["M9", 198.180, 133.740], ["M9", 198.180, 135.340], ["M9", 203.580, 20.940], ["M9", 203.580, 22.540], ["M9", 203.580, 24.140], ["M9", 203.580, 25.740], ["M9", 203.580, 27.340], ["M9", 203.580, 28.940], ["M9", 203.580, 30.540], ["M9", 203.580, 32.140], ["M9", 203.580, 33.740], ["M9", 203.580, 35.340], ["M9", 203.580, 120.940], ["M9", 203.580, 122.540], ["M9", 203.580, 124.140], ["M9", 203.580, 125.740], ["M9", 203.580, 127.340], ["M9", 203.580, 128.940], ["M9", 203.580, 130.540], ["M9", 203.580, 132.140], ["M9", 203.580, 133.740], ["M9", 203.580, 135.340], ["M9", 214.380, 70.940], ["M9", 214.380, 72.540], ["M9", 214.380, 74.140], ["M9", 214.380, 75.740], ["M9", 214.380, 77.340], ["M9", 214.380, 78.940], ["M9", 214.380, 80.540], ["M9", 214.380, 82.140], ["M9", 214.380, 83.740], ["M9", 214.380, 85.340], ["M9", 214.380, 170.940], ["M9", 214.380, 172.540], ["M9", 214.380, 174.140], ["M9", 214.380, 175.740], ["M9", 214.380, 177.340], ["M9", 214.380, 178.940], ["M9", 214.380, 180.540], ["M9", 214.380, 182.140], ["M9", 214.380, 183.740], ["M9", 214.380, 185.340], ["M9", 219.780, 70.940], ["M9", 219.780, 72.540], ["M9", 219.780, 74.140], ["M9", 219.780, 75.740], ["M9", 219.780, 77.340], ["M9", 219.780, 78.940], ["M9", 219.780, 80.540], ["M9", 219.780, 82.140], ["M9", 219.780, 83.740], ["M9", 219.780, 85.340], ["M9", 219.780, 170.940], ["M9", 219.780, 172.540], ["M9", 219.780, 174.140], ["M9", 219.780, 175.740], ["M9", 219.780, 177.340], ["M9", 219.780, 178.940], ["M9", 219.780, 180.540], ["M9", 219.780, 182.140], ["M9", 219.780, 183.740], ["M9", 219.780, 185.340], ["M9", 225.180, 70.940], ["M9", 225.180, 72.540], ["M9", 225.180, 74.140], ["M9", 225.180, 75.740], ["M9", 225.180, 77.340], ["M9", 225.180, 78.940], ["M9", 225.180, 80.540], ["M9", 225.180, 82.140], ["M9", 225.180, 83.740], ["M9", 225.180, 85.340], ["M9", 225.180, 170.940], ["M9", 225.180, 172.540], ["M9", 225.180, 174.140], ["M9", 225.180, 175.740], ["M9", 225.180, 177.340], ["M9", 225.180, 178.940], ["M9", 225.180, 180.540], ["M9", 225.180, 182.140], ["M9", 225.180, 183.740], ["M9", 225.180, 185.340], ["M9", 241.380, 20.940], ["M9", 241.380, 22.540], ["M9", 241.380, 24.140], ["M9", 241.380, 25.740], ["M9", 241.380, 27.340], ["M9", 241.380, 28.940], ["M9", 241.380, 30.540], ["M9", 241.380, 32.140], ["M9", 241.380, 33.740], ["M9", 241.380, 35.340], ["M9", 241.380, 120.940], ["M9", 241.380, 122.540], ["M9", 241.380, 124.140], ["M9", 241.380, 125.740], ["M9", 241.380, 127.340], ["M9", 241.380, 128.940], ["M9", 241.380, 130.540], ["M9", 241.380, 132.140], ["M9", 241.380, 133.740], ["M9", 241.380, 135.340], ["M9", 246.780, 20.940], ["M9", 246.780, 22.540], ["M9", 246.780, 24.140], ["M9", 246.780, 25.740], ["M9", 246.780, 27.340], ["M9", 246.780, 28.940], ["M9", 246.780, 30.540], ["M9", 246.780, 32.140], ["M9", 246.780, 33.740], ["M9", 246.780, 35.340], ["M9", 246.780, 120.940], ["M9", 246.780, 122.540], ["M9", 246.780, 124.140], ["M9", 246.780, 125.740], ["M9", 246.780, 127.340], ["M9", 246.780, 128.940], ["M9", 246.780, 130.540], ["M9", 246.780, 132.140], ["M9", 246.780, 133.740], ["M9", 246.780, 135.340], ["M9", 252.180, 20.940], ["M9", 252.180, 22.540], ["M9", 252.180, 24.140], ["M9", 252.180, 25.740], ["M9", 252.180, 27.340], ["M9", 252.180, 28.940], ["M9", 252.180, 30.540], ["M9", 252.180, 32.140], ["M9", 252.180, 33.740], ["M9", 252.180, 35.340], ["M9", 252.180, 120.940], ["M9", 252.180, 122.540], ["M9", 252.180, 124.140], ["M9", 252.180, 125.740], ["M9", 252.180, 127.340], ["M9", 252.180, 128.940], ["M9", 252.180, 130.540], ["M9", 252.180, 132.140], ["M9", 252.180, 133.740], ["M9", 252.180, 135.340]]
