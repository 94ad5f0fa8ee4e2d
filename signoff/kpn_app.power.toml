# Written by flow/pnr/feed_points.py, rerun it instead of editing
# kpn_app as u_app: build/kpn_top/pdn.odb over build/route-dev/kpn_app/final.odb

[power]
sources.VDD = [["M6", 5.840, 2.544], ["M6", 5.840, 6.864], ["M6", 5.840, 11.184], ["M6", 5.840, 15.504], ["M6", 5.840, 19.824], ["M6", 5.840, 24.144], ["M6", 5.840, 28.464], ["M6", 5.840, 32.784], ["M6", 5.840, 37.104], ["M6", 5.840, 41.424], ["M6", 5.840, 45.744], ["M6", 5.840, 50.064], ["M6", 5.840, 54.384], ["M6", 5.840, 58.704], ["M6", 5.840, 63.024], ["M6", 5.840, 67.344], ["M6", 5.840, 71.664], ["M6", 5.840, 75.984], ["M6", 5.840, 80.304], ["M6", 5.840, 84.624], ["M6", 5.840, 88.944], ["M6", 5.840, 93.264], ["M6", 5.840, 97.584], ["M6", 5.840, 101.904], ["M6", 5.840, 106.224], ["M6", 5.840, 110.544], ["M6", 5.840, 114.864], ["M6", 5.840, 119.184], ["M6", 5.840, 123.504], ["M6", 5.840, 127.824], ["M6", 5.840, 132.144], ["M6", 5.840, 136.464], ["M6", 5.840, 140.784], ["M6", 5.840, 145.104], ["M6", 5.840, 149.424], ["M6", 5.840, 153.744], ["M6", 5.840, 158.064], ["M6", 5.840, 162.384], ["M6", 5.840, 166.704], ["M6", 5.840, 171.024], ["M6", 5.840, 175.344], ["M6", 5.840, 179.664], ["M6", 5.840, 183.984], ["M6", 5.840, 188.304], ["M6", 5.840, 192.624], ["M6", 5.840, 196.944], ["M6", 5.840, 201.264], ["M6", 16.640, 2.544], ["M6", 16.640, 6.864], ["M6", 16.640, 11.184], ["M6", 16.640, 15.504], ["M6", 16.640, 19.824], ["M6", 16.640, 24.144], ["M6", 16.640, 28.464], ["M6", 16.640, 32.784], ["M6", 16.640, 37.104], ["M6", 16.640, 41.424], ["M6", 16.640, 45.744], ["M6", 16.640, 50.064], ["M6", 16.640, 54.384], ["M6", 16.640, 58.704], ["M6", 16.640, 63.024], ["M6", 16.640, 67.344], ["M6", 16.640, 71.664], ["M6", 16.640, 75.984], ["M6", 16.640, 80.304], ["M6", 16.640, 84.624], ["M6", 16.640, 88.944], ["M6", 16.640, 93.264], ["M6", 16.640, 97.584], ["M6", 16.640, 101.904], ["M6", 16.640, 106.224], ["M6", 16.640, 110.544], ["M6", 16.640, 114.864], ["M6", 16.640, 119.184], ["M6", 16.640, 123.504], ["M6", 16.640, 127.824], ["M6", 16.640, 132.144], ["M6", 16.640, 136.464], ["M6", 16.640, 140.784], ["M6", 16.640, 145.104], ["M6", 16.640, 149.424], ["M6", 16.640, 153.744], ["M6", 16.640, 158.064], ["M6", 16.640, 162.384], ["M6", 16.640, 166.704], ["M6", 16.640, 171.024], ["M6", 16.640, 175.344], ["M6", 16.640, 179.664], ["M6", 16.640, 183.984], ["M6", 16.640, 188.304], ["M6", 16.640, 192.624], ["M6", 16.640, 196.944], ["M6", 16.640, 201.264], ["M6", 27.440, 2.544], ["M6", 27.440, 6.864], ["M6", 27.440, 11.184], ["M6", 27.440, 15.504], ["M6", 27.440, 19.824], ["M6", 27.440, 24.144], ["M6", 27.440, 28.464], ["M6", 27.440, 32.784], ["M6", 27.440, 37.104], ["M6", 27.440, 41.424], ["M6", 27.440, 45.744], ["M6", 27.440, 50.064], ["M6", 27.440, 54.384], ["M6", 27.440, 58.704], ["M6", 27.440, 63.024], ["M6", 27.440, 67.344], ["M6", 27.440, 71.664], ["M6", 27.440, 75.984], ["M6", 27.440, 80.304], ["M6", 27.440, 84.624], ["M6", 27.440, 88.944], ["M6", 27.440, 93.264], ["M6", 27.440, 97.584], ["M6", 27.440, 101.904], ["M6", 27.440, 106.224], ["M6", 27.440, 110.544], ["M6", 27.440, 114.864], ["M6", 27.440, 119.184], ["M6", 27.440, 123.504], ["M6", 27.440, 127.824], ["M6", 27.440, 132.144], ["M6", 27.440, 136.464], ["M6", 27.440, 140.784], ["M6", 27.440, 145.104], ["M6", 27.440, 149.424], ["M6", 27.440, 153.744], ["M6", 27.440, 158.064], ["M6", 27.440, 162.384], ["M6", 27.440, 166.704], ["M6", 27.440, 171.024], ["M6", 27.440, 175.344], ["M6", 27.440, 179.664], ["M6", 27.440, 183.984], ["M6", 27.440, 188.304], ["M6", 27.440, 192.624], ["M6", 27.440, 196.944], ["M6", 27.440, 201.264], ["M6", 38.240, 2.544], ["M6", 38.240, 6.864], ["M6", 38.240, 11.184], ["M6", 38.240, 15.504], ["M6", 38.240, 19.824], ["M6", 38.240, 24.144], ["M6", 38.240, 28.464], ["M6", 38.240, 32.784], ["M6", 38.240, 37.104], ["M6", 38.240, 41.424], ["M6", 38.240, 45.744], ["M6", 38.240, 50.064], ["M6", 38.240, 54.384], ["M6", 38.240, 58.704], ["M6", 38.240, 63.024], ["M6", 38.240, 67.344], ["M6", 38.240, 71.664], ["M6", 38.240, 75.984], ["M6", 38.240, 80.304], ["M6", 38.240, 84.624], ["M6", 38.240, 88.944], ["M6", 38.240, 93.264], ["M6", 38.240, 97.584], ["M6", 38.240, 101.904], ["M6", 38.240, 106.224], ["M6", 38.240, 110.544], ["M6", 38.240, 114.864], ["M6", 38.240, 119.184], ["M6", 38.240, 123.504], ["M6", 38.240, 127.824], ["M6", 38.240, 132.144], ["M6", 38.240, 136.464], ["M6", 38.240, 140.784], ["M6", 38.240, 145.104], ["M6", 38.240, 149.424], ["M6", 38.240, 153.744], ["M6", 38.240, 158.064], ["M6", 38.240, 162.384], ["M6", 38.240, 166.704], ["M6", 38.240, 171.024], ["M6", 38.240, 175.344], ["M6", 38.240, 179.664], ["M6", 38.240, 183.984], ["M6", 38.240, 188.304], ["M6", 38.240, 192.624], ["M6", 38.240, 196.944], ["M6", 38.240, 201.264], ["M6", 49.040, 2.544], ["M6", 49.040, 6.864], ["M6", 49.040, 11.184], ["M6", 49.040, 15.504], ["M6", 49.040, 19.824], ["M6", 49.040, 24.144], ["M6", 49.040, 28.464], ["M6", 49.040, 32.784], ["M6", 49.040, 37.104], ["M6", 49.040, 41.424], ["M6", 49.040, 45.744], ["M6", 49.040, 50.064], ["M6", 49.040, 54.384], ["M6", 49.040, 58.704], ["M6", 49.040, 63.024], ["M6", 49.040, 67.344], ["M6", 49.040, 71.664], ["M6", 49.040, 75.984], ["M6", 49.040, 80.304], ["M6", 49.040, 84.624], ["M6", 49.040, 88.944], ["M6", 49.040, 93.264], ["M6", 49.040, 97.584], ["M6", 49.040, 101.904], ["M6", 49.040, 106.224], ["M6", 49.040, 110.544], ["M6", 49.040, 114.864], ["M6", 49.040, 119.184], ["M6", 49.040, 123.504], ["M6", 49.040, 127.824], ["M6", 49.040, 132.144], ["M6", 49.040, 136.464], ["M6", 49.040, 140.784], ["M6", 49.040, 145.104], ["M6", 49.040, 149.424], ["M6", 49.040, 153.744], ["M6", 49.040, 158.064], ["M6", 49.040, 162.384], ["M6", 49.040, 166.704], ["M6", 49.040, 171.024], ["M6", 49.040, 175.344], ["M6", 49.040, 179.664], ["M6", 49.040, 183.984], ["M6", 49.040, 188.304], ["M6", 49.040, 192.624], ["M6", 49.040, 196.944], ["M6", 49.040, 201.264], ["M6", 59.840, 2.544], ["M6", 59.840, 6.864], ["M6", 59.840, 11.184], ["M6", 59.840, 15.504], ["M6", 59.840, 19.824], ["M6", 59.840, 24.144], ["M6", 59.840, 28.464], ["M6", 59.840, 32.784], ["M6", 59.840, 37.104], ["M6", 59.840, 41.424], ["M6", 59.840, 45.744], ["M6", 59.840, 50.064], ["M6", 59.840, 54.384], ["M6", 59.840, 58.704], ["M6", 59.840, 63.024], ["M6", 59.840, 67.344], ["M6", 59.840, 71.664], ["M6", 59.840, 75.984], ["M6", 59.840, 80.304], ["M6", 59.840, 84.624], ["M6", 59.840, 88.944], ["M6", 59.840, 93.264], ["M6", 59.840, 97.584], ["M6", 59.840, 101.904], ["M6", 59.840, 106.224], ["M6", 59.840, 110.544], ["M6", 59.840, 114.864], ["M6", 59.840, 119.184], ["M6", 59.840, 123.504], ["M6", 59.840, 127.824], ["M6", 59.840, 132.144], ["M6", 59.840, 136.464], ["M6", 59.840, 140.784], ["M6", 59.840, 145.104], ["M6", 59.840, 149.424], ["M6", 59.840, 153.744], ["M6", 59.840, 158.064], ["M6", 59.840, 162.384], ["M6", 59.840, 166.704], ["M6", 59.840, 171.024], ["M6", 59.840, 175.344], ["M6", 59.840, 179.664], ["M6", 59.840, 183.984], ["M6", 59.840, 188.304], ["M6", 59.840, 192.624], ["M6", 59.840, 196.944], ["M6", 59.840, 201.264]]
sources.VSS = [["M6", 4.752, 2.160], ["M6", 4.752, 6.480], ["M6", 4.752, 10.800], ["M6", 4.752, 15.120], ["M6", 4.752, 19.440], ["M6", 4.752, 23.760], ["M6", 4.752, 28.080], ["M6", 4.752, 32.400], ["M6", 4.752, 36.720], ["M6", 4.752, 41.040], ["M6", 4.752, 45.360], ["M6", 4.752, 49.680], ["M6", 4.752, 54.000], ["M6", 4.752, 58.320], ["M6", 4.752, 62.640], ["M6", 4.752, 66.960], ["M6", 4.752, 71.280], ["M6", 4.752, 75.600], ["M6", 4.752, 79.920], ["M6", 4.752, 84.240], ["M6", 4.752, 88.560], ["M6", 4.752, 92.880], ["M6", 4.752, 97.200], ["M6", 4.752, 101.520], ["M6", 4.752, 105.840], ["M6", 4.752, 110.160], ["M6", 4.752, 114.480], ["M6", 4.752, 118.800], ["M6", 4.752, 123.120], ["M6", 4.752, 127.440], ["M6", 4.752, 131.760], ["M6", 4.752, 136.080], ["M6", 4.752, 140.400], ["M6", 4.752, 144.720], ["M6", 4.752, 149.040], ["M6", 4.752, 153.360], ["M6", 4.752, 157.680], ["M6", 4.752, 162.000], ["M6", 4.752, 166.320], ["M6", 4.752, 170.640], ["M6", 4.752, 174.960], ["M6", 4.752, 179.280], ["M6", 4.752, 183.600], ["M6", 4.752, 187.920], ["M6", 4.752, 192.240], ["M6", 4.752, 196.560], ["M6", 4.752, 200.880], ["M6", 15.552, 2.160], ["M6", 15.552, 6.480], ["M6", 15.552, 10.800], ["M6", 15.552, 15.120], ["M6", 15.552, 19.440], ["M6", 15.552, 23.760], ["M6", 15.552, 28.080], ["M6", 15.552, 32.400], ["M6", 15.552, 36.720], ["M6", 15.552, 41.040], ["M6", 15.552, 45.360], ["M6", 15.552, 49.680], ["M6", 15.552, 54.000], ["M6", 15.552, 58.320], ["M6", 15.552, 62.640], ["M6", 15.552, 66.960], ["M6", 15.552, 71.280], ["M6", 15.552, 75.600], ["M6", 15.552, 79.920], ["M6", 15.552, 84.240], ["M6", 15.552, 88.560], ["M6", 15.552, 92.880], ["M6", 15.552, 97.200], ["M6", 15.552, 101.520], ["M6", 15.552, 105.840], ["M6", 15.552, 110.160], ["M6", 15.552, 114.480], ["M6", 15.552, 118.800], ["M6", 15.552, 123.120], ["M6", 15.552, 127.440], ["M6", 15.552, 131.760], ["M6", 15.552, 136.080], ["M6", 15.552, 140.400], ["M6", 15.552, 144.720], ["M6", 15.552, 149.040], ["M6", 15.552, 153.360], ["M6", 15.552, 157.680], ["M6", 15.552, 162.000], ["M6", 15.552, 166.320], ["M6", 15.552, 170.640], ["M6", 15.552, 174.960], ["M6", 15.552, 179.280], ["M6", 15.552, 183.600], ["M6", 15.552, 187.920], ["M6", 15.552, 192.240], ["M6", 15.552, 196.560], ["M6", 15.552, 200.880], ["M6", 26.352, 2.160], ["M6", 26.352, 6.480], ["M6", 26.352, 10.800], ["M6", 26.352, 15.120], ["M6", 26.352, 19.440], ["M6", 26.352, 23.760], ["M6", 26.352, 28.080], ["M6", 26.352, 32.400], ["M6", 26.352, 36.720], ["M6", 26.352, 41.040], ["M6", 26.352, 45.360], ["M6", 26.352, 49.680], ["M6", 26.352, 54.000], ["M6", 26.352, 58.320], ["M6", 26.352, 62.640], ["M6", 26.352, 66.960], ["M6", 26.352, 71.280], ["M6", 26.352, 75.600], ["M6", 26.352, 79.920], ["M6", 26.352, 84.240], ["M6", 26.352, 88.560], ["M6", 26.352, 92.880], ["M6", 26.352, 97.200], ["M6", 26.352, 101.520], ["M6", 26.352, 105.840], ["M6", 26.352, 110.160], ["M6", 26.352, 114.480], ["M6", 26.352, 118.800], ["M6", 26.352, 123.120], ["M6", 26.352, 127.440], ["M6", 26.352, 131.760], ["M6", 26.352, 136.080], ["M6", 26.352, 140.400], ["M6", 26.352, 144.720], ["M6", 26.352, 149.040], ["M6", 26.352, 153.360], ["M6", 26.352, 157.680], ["M6", 26.352, 162.000], ["M6", 26.352, 166.320], ["M6", 26.352, 170.640], ["M6", 26.352, 174.960], ["M6", 26.352, 179.280], ["M6", 26.352, 183.600], ["M6", 26.352, 187.920], ["M6", 26.352, 192.240], ["M6", 26.352, 196.560], ["M6", 26.352, 200.880], ["M6", 37.152, 2.160], ["M6", 37.152, 6.480], ["M6", 37.152, 10.800], ["M6", 37.152, 15.120], ["M6", 37.152, 19.440], ["M6", 37.152, 23.760], ["M6", 37.152, 28.080], ["M6", 37.152, 32.400], ["M6", 37.152, 36.720], ["M6", 37.152, 41.040], ["M6", 37.152, 45.360], ["M6", 37.152, 49.680], ["M6", 37.152, 54.000], ["M6", 37.152, 58.320], ["M6", 37.152, 62.640], ["M6", 37.152, 66.960], ["M6", 37.152, 71.280], ["M6", 37.152, 75.600], ["M6", 37.152, 79.920], ["M6", 37.152, 84.240], ["M6", 37.152, 88.560], ["M6", 37.152, 92.880], ["M6", 37.152, 97.200], ["M6", 37.152, 101.520], ["M6", 37.152, 105.840], ["M6", 37.152, 110.160], ["M6", 37.152, 114.480], ["M6", 37.152, 118.800], ["M6", 37.152, 123.120], ["M6", 37.152, 127.440], ["M6", 37.152, 131.760], ["M6", 37.152, 136.080], ["M6", 37.152, 140.400], ["M6", 37.152, 144.720], ["M6", 37.152, 149.040], ["M6", 37.152, 153.360], ["M6", 37.152, 157.680], ["M6", 37.152, 162.000], ["M6", 37.152, 166.320], ["M6", 37.152, 170.640], ["M6", 37.152, 174.960], ["M6", 37.152, 179.280], ["M6", 37.152, 183.600], ["M6", 37.152, 187.920], ["M6", 37.152, 192.240], ["M6", 37.152, 196.560], ["M6", 37.152, 200.880], ["M6", 47.952, 2.160], ["M6", 47.952, 6.480], ["M6", 47.952, 10.800], ["M6", 47.952, 15.120], ["M6", 47.952, 19.440], ["M6", 47.952, 23.760], ["M6", 47.952, 28.080], ["M6", 47.952, 32.400], ["M6", 47.952, 36.720], ["M6", 47.952, 41.040], ["M6", 47.952, 45.360], ["M6", 47.952, 49.680], ["M6", 47.952, 54.000], ["M6", 47.952, 58.320], ["M6", 47.952, 62.640], ["M6", 47.952, 66.960], ["M6", 47.952, 71.280], ["M6", 47.952, 75.600], ["M6", 47.952, 79.920], ["M6", 47.952, 84.240], ["M6", 47.952, 88.560], ["M6", 47.952, 92.880], ["M6", 47.952, 97.200], ["M6", 47.952, 101.520], ["M6", 47.952, 105.840], ["M6", 47.952, 110.160], ["M6", 47.952, 114.480], ["M6", 47.952, 118.800], ["M6", 47.952, 123.120], ["M6", 47.952, 127.440], ["M6", 47.952, 131.760], ["M6", 47.952, 136.080], ["M6", 47.952, 140.400], ["M6", 47.952, 144.720], ["M6", 47.952, 149.040], ["M6", 47.952, 153.360], ["M6", 47.952, 157.680], ["M6", 47.952, 162.000], ["M6", 47.952, 166.320], ["M6", 47.952, 170.640], ["M6", 47.952, 174.960], ["M6", 47.952, 179.280], ["M6", 47.952, 183.600], ["M6", 47.952, 187.920], ["M6", 47.952, 192.240], ["M6", 47.952, 196.560], ["M6", 47.952, 200.880], ["M6", 58.752, 2.160], ["M6", 58.752, 6.480], ["M6", 58.752, 10.800], ["M6", 58.752, 15.120], ["M6", 58.752, 19.440], ["M6", 58.752, 23.760], ["M6", 58.752, 28.080], ["M6", 58.752, 32.400], ["M6", 58.752, 36.720], ["M6", 58.752, 41.040], ["M6", 58.752, 45.360], ["M6", 58.752, 49.680], ["M6", 58.752, 54.000], ["M6", 58.752, 58.320], ["M6", 58.752, 62.640], ["M6", 58.752, 66.960], ["M6", 58.752, 71.280], ["M6", 58.752, 75.600], ["M6", 58.752, 79.920], ["M6", 58.752, 84.240], ["M6", 58.752, 88.560], ["M6", 58.752, 92.880], ["M6", 58.752, 97.200], ["M6", 58.752, 101.520], ["M6", 58.752, 105.840], ["M6", 58.752, 110.160], ["M6", 58.752, 114.480], ["M6", 58.752, 118.800], ["M6", 58.752, 123.120], ["M6", 58.752, 127.440], ["M6", 58.752, 131.760], ["M6", 58.752, 136.080], ["M6", 58.752, 140.400], ["M6", 58.752, 144.720], ["M6", 58.752, 149.040], ["M6", 58.752, 153.360], ["M6", 58.752, 157.680], ["M6", 58.752, 162.000], ["M6", 58.752, 166.320], ["M6", 58.752, 170.640], ["M6", 58.752, 174.960], ["M6", 58.752, 179.280], ["M6", 58.752, 183.600], ["M6", 58.752, 187.920], ["M6", 58.752, 192.240], ["M6", 58.752, 196.560], ["M6", 58.752, 200.880]]
