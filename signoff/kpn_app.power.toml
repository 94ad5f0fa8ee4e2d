# Written by flow/pnr/feed_points.py, rerun it instead of editing
# kpn_app as u_app: build/kpn_top/pdn.odb over build/kpn_app/final.odb

[power]
sources.VDD = [["M6", 1.712, 2.544], ["M6", 1.712, 6.864], ["M6", 1.712, 11.184], ["M6", 1.712, 15.504], ["M6", 1.712, 19.824], ["M6", 1.712, 24.144], ["M6", 1.712, 28.464], ["M6", 1.712, 32.784], ["M6", 1.712, 37.104], ["M6", 1.712, 41.424], ["M6", 1.712, 45.744], ["M6", 1.712, 50.064], ["M6", 1.712, 54.384], ["M6", 1.712, 58.704], ["M6", 1.712, 63.024], ["M6", 1.712, 67.344], ["M6", 1.712, 71.664], ["M6", 1.712, 75.984], ["M6", 1.712, 80.304], ["M6", 1.712, 84.624], ["M6", 1.712, 88.944], ["M6", 1.712, 93.264], ["M6", 1.712, 97.584], ["M6", 1.712, 101.904], ["M6", 1.712, 106.224], ["M6", 1.712, 110.544], ["M6", 1.712, 114.864], ["M6", 1.712, 119.184], ["M6", 1.712, 123.504], ["M6", 1.712, 127.824], ["M6", 1.712, 132.144], ["M6", 1.712, 136.464], ["M6", 1.712, 140.784], ["M6", 1.712, 145.104], ["M6", 1.712, 149.424], ["M6", 1.712, 153.744], ["M6", 1.712, 158.064], ["M6", 1.712, 162.384], ["M6", 1.712, 166.704], ["M6", 1.712, 171.024], ["M6", 1.712, 175.344], ["M6", 1.712, 179.664], ["M6", 1.712, 183.984], ["M6", 1.712, 188.304], ["M6", 1.712, 192.624], ["M6", 1.712, 196.944], ["M6", 1.712, 201.264], ["M6", 7.112, 2.544], ["M6", 7.112, 6.864], ["M6", 7.112, 11.184], ["M6", 7.112, 15.504], ["M6", 7.112, 19.824], ["M6", 7.112, 24.144], ["M6", 7.112, 28.464], ["M6", 7.112, 32.784], ["M6", 7.112, 37.104], ["M6", 7.112, 41.424], ["M6", 7.112, 45.744], ["M6", 7.112, 50.064], ["M6", 7.112, 54.384], ["M6", 7.112, 58.704], ["M6", 7.112, 63.024], ["M6", 7.112, 67.344], ["M6", 7.112, 71.664], ["M6", 7.112, 75.984], ["M6", 7.112, 80.304], ["M6", 7.112, 84.624], ["M6", 7.112, 88.944], ["M6", 7.112, 93.264], ["M6", 7.112, 97.584], ["M6", 7.112, 101.904], ["M6", 7.112, 106.224], ["M6", 7.112, 110.544], ["M6", 7.112, 114.864], ["M6", 7.112, 119.184], ["M6", 7.112, 123.504], ["M6", 7.112, 127.824], ["M6", 7.112, 132.144], ["M6", 7.112, 136.464], ["M6", 7.112, 140.784], ["M6", 7.112, 145.104], ["M6", 7.112, 149.424], ["M6", 7.112, 153.744], ["M6", 7.112, 158.064], ["M6", 7.112, 162.384], ["M6", 7.112, 166.704], ["M6", 7.112, 171.024], ["M6", 7.112, 175.344], ["M6", 7.112, 179.664], ["M6", 7.112, 183.984], ["M6", 7.112, 188.304], ["M6", 7.112, 192.624], ["M6", 7.112, 196.944], ["M6", 7.112, 201.264], ["M6", 12.512, 2.544], ["M6", 12.512, 6.864], ["M6", 12.512, 11.184], ["M6", 12.512, 15.504], ["M6", 12.512, 19.824], ["M6", 12.512, 24.144], ["M6", 12.512, 28.464], ["M6", 12.512, 32.784], ["M6", 12.512, 37.104], ["M6", 12.512, 41.424], ["M6", 12.512, 45.744], ["M6", 12.512, 50.064], ["M6", 12.512, 54.384], ["M6", 12.512, 58.704], ["M6", 12.512, 63.024], ["M6", 12.512, 67.344], ["M6", 12.512, 71.664], ["M6", 12.512, 75.984], ["M6", 12.512, 80.304], ["M6", 12.512, 84.624], ["M6", 12.512, 88.944], ["M6", 12.512, 93.264], ["M6", 12.512, 97.584], ["M6", 12.512, 101.904], ["M6", 12.512, 106.224], ["M6", 12.512, 110.544], ["M6", 12.512, 114.864], ["M6", 12.512, 119.184], ["M6", 12.512, 123.504], ["M6", 12.512, 127.824], ["M6", 12.512, 132.144], ["M6", 12.512, 136.464], ["M6", 12.512, 140.784], ["M6", 12.512, 145.104], ["M6", 12.512, 149.424], ["M6", 12.512, 153.744], ["M6", 12.512, 158.064], ["M6", 12.512, 162.384], ["M6", 12.512, 166.704], ["M6", 12.512, 171.024], ["M6", 12.512, 175.344], ["M6", 12.512, 179.664], ["M6", 12.512, 183.984], ["M6", 12.512, 188.304], ["M6", 12.512, 192.624], ["M6", 12.512, 196.944], ["M6", 12.512, 201.264], ["M6", 17.912, 2.544], ["M6", 17.912, 6.864], ["M6", 17.912, 11.184], ["M6", 17.912, 15.504], ["M6", 17.912, 19.824], ["M6", 17.912, 24.144], ["M6", 17.912, 28.464], ["M6", 17.912, 32.784], ["M6", 17.912, 37.104], ["M6", 17.912, 41.424], ["M6", 17.912, 45.744], ["M6", 17.912, 50.064], ["M6", 17.912, 54.384], ["M6", 17.912, 58.704], ["M6", 17.912, 63.024], ["M6", 17.912, 67.344], ["M6", 17.912, 71.664], ["M6", 17.912, 75.984], ["M6", 17.912, 80.304], ["M6", 17.912, 84.624], ["M6", 17.912, 88.944], ["M6", 17.912, 93.264], ["M6", 17.912, 97.584], ["M6", 17.912, 101.904], ["M6", 17.912, 106.224], ["M6", 17.912, 110.544], ["M6", 17.912, 114.864], ["M6", 17.912, 119.184], ["M6", 17.912, 123.504], ["M6", 17.912, 127.824], ["M6", 17.912, 132.144], ["M6", 17.912, 136.464], ["M6", 17.912, 140.784], ["M6", 17.912, 145.104], ["M6", 17.912, 149.424], ["M6", 17.912, 153.744], ["M6", 17.912, 158.064], ["M6", 17.912, 162.384], ["M6", 17.912, 166.704], ["M6", 17.912, 171.024], ["M6", 17.912, 175.344], ["M6", 17.912, 179.664], ["M6", 17.912, 183.984], ["M6", 17.912, 188.304], ["M6", 17.912, 192.624], ["M6", 17.912, 196.944], ["M6", 17.912, 201.264], ["M6", 23.312, 2.544], ["M6", 23.312, 6.864], ["M6", 23.312, 11.184], ["M6", 23.312, 15.504], ["M6", 23.312, 19.824], ["M6", 23.312, 24.144], ["M6", 23.312, 28.464], ["M6", 23.312, 32.784], ["M6", 23.312, 37.104], ["M6", 23.312, 41.424], ["M6", 23.312, 45.744], ["M6", 23.312, 50.064], ["M6", 23.312, 54.384], ["M6", 23.312, 58.704], ["M6", 23.312, 63.024], ["M6", 23.312, 67.344], ["M6", 23.312, 71.664], ["M6", 23.312, 75.984], ["M6", 23.312, 80.304], ["M6", 23.312, 84.624], ["M6", 23.312, 88.944], ["M6", 23.312, 93.264], ["M6", 23.312, 97.584], ["M6", 23.312, 101.904], ["M6", 23.312, 106.224], ["M6", 23.312, 110.544], ["M6", 23.312, 114.864], ["M6", 23.312, 119.184], ["M6", 23.312, 123.504], ["M6", 23.312, 127.824], ["M6", 23.312, 132.144], ["M6", 23.312, 136.464], ["M6", 23.312, 140.784], ["M6", 23.312, 145.104], ["M6", 23.312, 149.424], ["M6", 23.312, 153.744], ["M6", 23.312, 158.064], ["M6", 23.312, 162.384], ["M6", 23.312, 166.704], ["M6", 23.312, 171.024], ["M6", 23.312, 175.344], ["M6", 23.312, 179.664], ["M6", 23.312, 183.984], ["M6", 23.312, 188.304], ["M6", 23.312, 192.624], ["M6", 23.312, 196.944], ["M6", 23.312, 201.264], ["M6", 28.712, 2.544], ["M6", 28.712, 6.864], ["M6", 28.712, 11.184], ["M6", 28.712, 15.504], ["M6", 28.712, 19.824], ["M6", 28.712, 24.144], ["M6", 28.712, 28.464], ["M6", 28.712, 32.784], ["M6", 28.712, 37.104], ["M6", 28.712, 41.424], ["M6", 28.712, 45.744], ["M6", 28.712, 50.064], ["M6", 28.712, 54.384], ["M6", 28.712, 58.704], ["M6", 28.712, 63.024], ["M6", 28.712, 67.344], ["M6", 28.712, 71.664], ["M6", 28.712, 75.984], ["M6", 28.712, 80.304], ["M6", 28.712, 84.624], ["M6", 28.712, 88.944], ["M6", 28.712, 93.264], ["M6", 28.712, 97.584], ["M6", 28.712, 101.904], ["M6", 28.712, 106.224], ["M6", 28.712, 110.544], ["M6", 28.712, 114.864], ["M6", 28.712, 119.184], ["M6", 28.712, 123.504], ["M6", 28.712, 127.824], ["M6", 28.712, 132.144], ["M6", 28.712, 136.464], ["M6", 28.712, 140.784], ["M6", 28.712, 145.104], ["M6", 28.712, 149.424], ["M6", 28.712, 153.744], ["M6", 28.712, 158.064], ["M6", 28.712, 162.384], ["M6", 28.712, 166.704], ["M6", 28.712, 171.024], ["M6", 28.712, 175.344], ["M6", 28.712, 179.664], ["M6", 28.712, 183.984], ["M6", 28.712, 188.304], ["M6", 28.712, 192.624], ["M6", 28.712, 196.944], ["M6", 28.712, 201.264], ["M6", 34.112, 2.544], ["M6", 34.112, 6.864], ["M6", 34.112, 11.184], ["M6", 34.112, 15.504], ["M6", 34.112, 19.824], ["M6", 34.112, 24.144], ["M6", 34.112, 28.464], ["M6", 34.112, 32.784], ["M6", 34.112, 37.104], ["M6", 34.112, 41.424], ["M6", 34.112, 45.744], ["M6", 34.112, 50.064], ["M6", 34.112, 54.384], ["M6", 34.112, 58.704], ["M6", 34.112, 63.024], ["M6", 34.112, 67.344], ["M6", 34.112, 71.664], ["M6", 34.112, 75.984], ["M6", 34.112, 80.304], ["M6", 34.112, 84.624], ["M6", 34.112, 88.944], ["M6", 34.112, 93.264], ["M6", 34.112, 97.584], ["M6", 34.112, 101.904], ["M6", 34.112, 106.224], ["M6", 34.112, 110.544], ["M6", 34.112, 114.864], ["M6", 34.112, 119.184], ["M6", 34.112, 123.504], ["M6", 34.112, 127.824], ["M6", 34.112, 132.144], ["M6", 34.112, 136.464], ["M6", 34.112, 140.784], ["M6", 34.112, 145.104], ["M6", 34.112, 149.424], ["M6", 34.112, 153.744], ["M6", 34.112, 158.064], ["M6", 34.112, 162.384], ["M6", 34.112, 166.704], ["M6", 34.112, 171.024], ["M6", 34.112, 175.344], ["M6", 34.112, 179.664], ["M6", 34.112, 183.984], ["M6", 34.112, 188.304], ["M6", 34.112, 192.624], ["M6", 34.112, 196.944], ["M6", 34.112, 201.264], ["M6", 39.512, 2.544], ["M6", 39.512, 6.864], ["M6", 39.512, 11.184], ["M6", 39.512, 15.504], ["M6", 39.512, 19.824], ["M6", 39.512, 24.144], ["M6", 39.512, 28.464], ["M6", 39.512, 32.784], ["M6", 39.512, 37.104], ["M6", 39.512, 41.424], ["M6", 39.512, 45.744], ["M6", 39.512, 50.064], ["M6", 39.512, 54.384], ["M6", 39.512, 58.704], ["M6", 39.512, 63.024], ["M6", 39.512, 67.344], ["M6", 39.512, 71.664], ["M6", 39.512, 75.984], ["M6", 39.512, 80.304], ["M6", 39.512, 84.624], ["M6", 39.512, 88.944], ["M6", 39.512, 93.264], ["M6", 39.512, 97.584], ["M6", 39.512, 101.904], ["M6", 39.512, 106.224], ["M6", 39.512, 110.544], ["M6", 39.512, 114.864], ["M6", 39.512, 119.184], ["M6", 39.512, 123.504], ["M6", 39.512, 127.824], ["M6", 39.512, 132.144], ["M6", 39.512, 136.464], ["M6", 39.512, 140.784], ["M6", 39.512, 145.104], ["M6", 39.512, 149.424], ["M6", 39.512, 153.744], ["M6", 39.512, 158.064], ["M6", 39.512, 162.384], ["M6", 39.512, 166.704], ["M6", 39.512, 171.024], ["M6", 39.512, 175.344], ["M6", 39.512, 179.664], ["M6", 39.512, 183.984], ["M6", 39.512, 188.304], ["M6", 39.512, 192.624], ["M6", 39.512, 196.944], ["M6", 39.512, 201.264], ["M6", 44.912, 2.544], ["M6", 44.912, 6.864], ["M6", 44.912, 11.184], ["M6", 44.912, 15.504], ["M6", 44.912, 19.824], ["M6", 44.912, 24.144], ["M6", 44.912, 28.464], ["M6", 44.912, 32.784], ["M6", 44.912, 37.104], ["M6", 44.912, 41.424], ["M6", 44.912, 45.744], ["M6", 44.912, 50.064], ["M6", 44.912, 54.384], ["M6", 44.912, 58.704], ["M6", 44.912, 63.024], ["M6", 44.912, 67.344], ["M6", 44.912, 71.664], ["M6", 44.912, 75.984], ["M6", 44.912, 80.304], ["M6", 44.912, 84.624], ["M6", 44.912, 88.944], ["M6", 44.912, 93.264], ["M6", 44.912, 97.584], ["M6", 44.912, 101.904], ["M6", 44.912, 106.224], ["M6", 44.912, 110.544], ["M6", 44.912, 114.864], ["M6", 44.912, 119.184], ["M6", 44.912, 123.504], ["M6", 44.912, 127.824], ["M6", 44.912, 132.144], ["M6", 44.912, 136.464], ["M6", 44.912, 140.784], ["M6", 44.912, 145.104], ["M6", 44.912, 149.424], ["M6", 44.912, 153.744], ["M6", 44.912, 158.064], ["M6", 44.912, 162.384], ["M6", 44.912, 166.704], ["M6", 44.912, 171.024], ["M6", 44.912, 175.344], ["M6", 44.912, 179.664], ["M6", 44.912, 183.984], ["M6", 44.912, 188.304], ["M6", 44.912, 192.624], ["M6", 44.912, 196.944], ["M6", 44.912, 201.264], ["M6", 50.312, 2.544], ["M6", 50.312, 6.864], ["M6", 50.312, 11.184], ["M6", 50.312, 15.504], ["M6", 50.312, 19.824], ["M6", 50.312, 24.144], ["M6", 50.312, 28.464], ["M6", 50.312, 32.784], ["M6", 50.312, 37.104], ["M6", 50.312, 41.424], ["M6", 50.312, 45.744], ["M6", 50.312, 50.064], ["M6", 50.312, 54.384], ["M6", 50.312, 58.704], ["M6", 50.312, 63.024], ["M6", 50.312, 67.344], ["M6", 50.312, 71.664], ["M6", 50.312, 75.984], ["M6", 50.312, 80.304], ["M6", 50.312, 84.624], ["M6", 50.312, 88.944], ["M6", 50.312, 93.264], ["M6", 50.312, 97.584], ["M6", 50.312, 101.904], ["M6", 50.312, 106.224], ["M6", 50.312, 110.544], ["M6", 50.312, 114.864], ["M6", 50.312, 119.184], ["M6", 50.312, 123.504], ["M6", 50.312, 127.824], ["M6", 50.312, 132.144], ["M6", 50.312, 136.464], ["M6", 50.312, 140.784], ["M6", 50.312, 145.104], ["M6", 50.312, 149.424], ["M6", 50.312, 153.744], ["M6", 50.312, 158.064], ["M6", 50.312, 162.384], ["M6", 50.312, 166.704], ["M6", 50.312, 171.024], ["M6", 50.312, 175.344], ["M6", 50.312, 179.664], ["M6", 50.312, 183.984], ["M6", 50.312, 188.304], ["M6", 50.312, 192.624], ["M6", 50.312, 196.944], ["M6", 50.312, 201.264], ["M6", 55.712, 2.544], ["M6", 55.712, 6.864], ["M6", 55.712, 11.184], ["M6", 55.712, 15.504], ["M6", 55.712, 19.824], ["M6", 55.712, 24.144], ["M6", 55.712, 28.464], ["M6", 55.712, 32.784], ["M6", 55.712, 37.104], ["M6", 55.712, 41.424], ["M6", 55.712, 45.744], ["M6", 55.712, 50.064], ["M6", 55.712, 54.384], ["M6", 55.712, 58.704], ["M6", 55.712, 63.024], ["M6", 55.712, 67.344], ["M6", 55.712, 71.664], ["M6", 55.712, 75.984], ["M6", 55.712, 80.304], ["M6", 55.712, 84.624], ["M6", 55.712, 88.944], ["M6", 55.712, 93.264], ["M6", 55.712, 97.584], ["M6", 55.712, 101.904], ["M6", 55.712, 106.224], ["M6", 55.712, 110.544], ["M6", 55.712, 114.864], ["M6", 55.712, 119.184], ["M6", 55.712, 123.504], ["M6", 55.712, 127.824], ["M6", 55.712, 132.144], ["M6", 55.712, 136.464], ["M6", 55.712, 140.784], ["M6", 55.712, 145.104], ["M6", 55.712, 149.424], ["M6", 55.712, 153.744], ["M6", 55.712, 158.064], ["M6", 55.712, 162.384], ["M6", 55.712, 166.704], ["M6", 55.712, 171.024], ["M6", 55.712, 175.344], ["M6", 55.712, 179.664], ["M6", 55.712, 183.984], ["M6", 55.712, 188.304], ["M6", 55.712, 192.624], ["M6", 55.712, 196.944], ["M6", 55.712, 201.264], ["M6", 61.112, 2.544], ["M6", 61.112, 6.864], ["M6", 61.112, 11.184], ["M6", 61.112, 15.504], ["M6", 61.112, 19.824], ["M6", 61.112, 24.144], ["M6", 61.112, 28.464], ["M6", 61.112, 32.784], ["M6", 61.112, 37.104], ["M6", 61.112, 41.424], ["M6", 61.112, 45.744], ["M6", 61.112, 50.064], ["M6", 61.112, 54.384], ["M6", 61.112, 58.704], ["M6", 61.112, 63.024], ["M6", 61.112, 67.344], ["M6", 61.112, 71.664], ["M6", 61.112, 75.984], ["M6", 61.112, 80.304], ["M6", 61.112, 84.624], ["M6", 61.112, 88.944], ["M6", 61.112, 93.264], ["M6", 61.112, 97.584], ["M6", 61.112, 101.904], ["M6", 61.112, 106.224], ["M6", 61.112, 110.544], ["M6", 61.112, 114.864], ["M6", 61.112, 119.184], ["M6", 61.112, 123.504], ["M6", 61.112, 127.824], ["M6", 61.112, 132.144], ["M6", 61.112, 136.464], ["M6", 61.112, 140.784], ["M6", 61.112, 145.104], ["M6", 61.112, 149.424], ["M6", 61.112, 153.744], ["M6", 61.112, 158.064], ["M6", 61.112, 162.384], ["M6", 61.112, 166.704], ["M6", 61.112, 171.024], ["M6", 61.112, 175.344], ["M6", 61.112, 179.664], ["M6", 61.112, 183.984], ["M6", 61.112, 188.304], ["M6", 61.112, 192.624], ["M6", 61.112, 196.944], ["M6", 61.112, 201.264]]
sources.VSS = [["M6", 0.624, 2.160], ["M6", 0.624, 6.480], ["M6", 0.624, 10.800], ["M6", 0.624, 15.120], ["M6", 0.624, 19.440], ["M6", 0.624, 23.760], ["M6", 0.624, 28.080], ["M6", 0.624, 32.400], ["M6", 0.624, 36.720], ["M6", 0.624, 41.040], ["M6", 0.624, 45.360], ["M6", 0.624, 49.680], ["M6", 0.624, 54.000], ["M6", 0.624, 58.320], ["M6", 0.624, 62.640], ["M6", 0.624, 66.960], ["M6", 0.624, 71.280], ["M6", 0.624, 75.600], ["M6", 0.624, 79.920], ["M6", 0.624, 84.240], ["M6", 0.624, 88.560], ["M6", 0.624, 92.880], ["M6", 0.624, 97.200], ["M6", 0.624, 101.520], ["M6", 0.624, 105.840], ["M6", 0.624, 110.160], ["M6", 0.624, 114.480], ["M6", 0.624, 118.800], ["M6", 0.624, 123.120], ["M6", 0.624, 127.440], ["M6", 0.624, 131.760], ["M6", 0.624, 136.080], ["M6", 0.624, 140.400], ["M6", 0.624, 144.720], ["M6", 0.624, 149.040], ["M6", 0.624, 153.360], ["M6", 0.624, 157.680], ["M6", 0.624, 162.000], ["M6", 0.624, 166.320], ["M6", 0.624, 170.640], ["M6", 0.624, 174.960], ["M6", 0.624, 179.280], ["M6", 0.624, 183.600], ["M6", 0.624, 187.920], ["M6", 0.624, 192.240], ["M6", 0.624, 196.560], ["M6", 0.624, 200.880], ["M6", 6.024, 2.160], ["M6", 6.024, 6.480], ["M6", 6.024, 10.800], ["M6", 6.024, 15.120], ["M6", 6.024, 19.440], ["M6", 6.024, 23.760], ["M6", 6.024, 28.080], ["M6", 6.024, 32.400], ["M6", 6.024, 36.720], ["M6", 6.024, 41.040], ["M6", 6.024, 45.360], ["M6", 6.024, 49.680], ["M6", 6.024, 54.000], ["M6", 6.024, 58.320], ["M6", 6.024, 62.640], ["M6", 6.024, 66.960], ["M6", 6.024, 71.280], ["M6", 6.024, 75.600], ["M6", 6.024, 79.920], ["M6", 6.024, 84.240], ["M6", 6.024, 88.560], ["M6", 6.024, 92.880], ["M6", 6.024, 97.200], ["M6", 6.024, 101.520], ["M6", 6.024, 105.840], ["M6", 6.024, 110.160], ["M6", 6.024, 114.480], ["M6", 6.024, 118.800], ["M6", 6.024, 123.120], ["M6", 6.024, 127.440], ["M6", 6.024, 131.760], ["M6", 6.024, 136.080], ["M6", 6.024, 140.400], ["M6", 6.024, 144.720], ["M6", 6.024, 149.040], ["M6", 6.024, 153.360], ["M6", 6.024, 157.680], ["M6", 6.024, 162.000], ["M6", 6.024, 166.320], ["M6", 6.024, 170.640], ["M6", 6.024, 174.960], ["M6", 6.024, 179.280], ["M6", 6.024, 183.600], ["M6", 6.024, 187.920], ["M6", 6.024, 192.240], ["M6", 6.024, 196.560], ["M6", 6.024, 200.880], ["M6", 11.424, 2.160], ["M6", 11.424, 6.480], ["M6", 11.424, 10.800], ["M6", 11.424, 15.120], ["M6", 11.424, 19.440], ["M6", 11.424, 23.760], ["M6", 11.424, 28.080], ["M6", 11.424, 32.400], ["M6", 11.424, 36.720], ["M6", 11.424, 41.040], ["M6", 11.424, 45.360], ["M6", 11.424, 49.680], ["M6", 11.424, 54.000], ["M6", 11.424, 58.320], ["M6", 11.424, 62.640], ["M6", 11.424, 66.960], ["M6", 11.424, 71.280], ["M6", 11.424, 75.600], ["M6", 11.424, 79.920], ["M6", 11.424, 84.240], ["M6", 11.424, 88.560], ["M6", 11.424, 92.880], ["M6", 11.424, 97.200], ["M6", 11.424, 101.520], ["M6", 11.424, 105.840], ["M6", 11.424, 110.160], ["M6", 11.424, 114.480], ["M6", 11.424, 118.800], ["M6", 11.424, 123.120], ["M6", 11.424, 127.440], ["M6", 11.424, 131.760], ["M6", 11.424, 136.080], ["M6", 11.424, 140.400], ["M6", 11.424, 144.720], ["M6", 11.424, 149.040], ["M6", 11.424, 153.360], ["M6", 11.424, 157.680], ["M6", 11.424, 162.000], ["M6", 11.424, 166.320], ["M6", 11.424, 170.640], ["M6", 11.424, 174.960], ["M6", 11.424, 179.280], ["M6", 11.424, 183.600], ["M6", 11.424, 187.920], ["M6", 11.424, 192.240], ["M6", 11.424, 196.560], ["M6", 11.424, 200.880], ["M6", 16.824, 2.160], ["M6", 16.824, 6.480], ["M6", 16.824, 10.800], ["M6", 16.824, 15.120], ["M6", 16.824, 19.440], ["M6", 16.824, 23.760], ["M6", 16.824, 28.080], ["M6", 16.824, 32.400], ["M6", 16.824, 36.720], ["M6", 16.824, 41.040], ["M6", 16.824, 45.360], ["M6", 16.824, 49.680], ["M6", 16.824, 54.000], ["M6", 16.824, 58.320], ["M6", 16.824, 62.640], ["M6", 16.824, 66.960], ["M6", 16.824, 71.280], ["M6", 16.824, 75.600], ["M6", 16.824, 79.920], ["M6", 16.824, 84.240], ["M6", 16.824, 88.560], ["M6", 16.824, 92.880], ["M6", 16.824, 97.200], ["M6", 16.824, 101.520], ["M6", 16.824, 105.840], ["M6", 16.824, 110.160], ["M6", 16.824, 114.480], ["M6", 16.824, 118.800], ["M6", 16.824, 123.120], ["M6", 16.824, 127.440], ["M6", 16.824, 131.760], ["M6", 16.824, 136.080], ["M6", 16.824, 140.400], ["M6", 16.824, 144.720], ["M6", 16.824, 149.040], ["M6", 16.824, 153.360], ["M6", 16.824, 157.680], ["M6", 16.824, 162.000], ["M6", 16.824, 166.320], ["M6", 16.824, 170.640], ["M6", 16.824, 174.960], ["M6", 16.824, 179.280], ["M6", 16.824, 183.600], ["M6", 16.824, 187.920], ["M6", 16.824, 192.240], ["M6", 16.824, 196.560], ["M6", 16.824, 200.880], ["M6", 22.224, 2.160], ["M6", 22.224, 6.480], ["M6", 22.224, 10.800], ["M6", 22.224, 15.120], ["M6", 22.224, 19.440], ["M6", 22.224, 23.760], ["M6", 22.224, 28.080], ["M6", 22.224, 32.400], ["M6", 22.224, 36.720], ["M6", 22.224, 41.040], ["M6", 22.224, 45.360], ["M6", 22.224, 49.680], ["M6", 22.224, 54.000], ["M6", 22.224, 58.320], ["M6", 22.224, 62.640], ["M6", 22.224, 66.960], ["M6", 22.224, 71.280], ["M6", 22.224, 75.600], ["M6", 22.224, 79.920], ["M6", 22.224, 84.240], ["M6", 22.224, 88.560], ["M6", 22.224, 92.880], ["M6", 22.224, 97.200], ["M6", 22.224, 101.520], ["M6", 22.224, 105.840], ["M6", 22.224, 110.160], ["M6", 22.224, 114.480], ["M6", 22.224, 118.800], ["M6", 22.224, 123.120], ["M6", 22.224, 127.440], ["M6", 22.224, 131.760], ["M6", 22.224, 136.080], ["M6", 22.224, 140.400], ["M6", 22.224, 144.720], ["M6", 22.224, 149.040], ["M6", 22.224, 153.360], ["M6", 22.224, 157.680], ["M6", 22.224, 162.000], ["M6", 22.224, 166.320], ["M6", 22.224, 170.640], ["M6", 22.224, 174.960], ["M6", 22.224, 179.280], ["M6", 22.224, 183.600], ["M6", 22.224, 187.920], ["M6", 22.224, 192.240], ["M6", 22.224, 196.560], ["M6", 22.224, 200.880], ["M6", 27.624, 2.160], ["M6", 27.624, 6.480], ["M6", 27.624, 10.800], ["M6", 27.624, 15.120], ["M6", 27.624, 19.440], ["M6", 27.624, 23.760], ["M6", 27.624, 28.080], ["M6", 27.624, 32.400], ["M6", 27.624, 36.720], ["M6", 27.624, 41.040], ["M6", 27.624, 45.360], ["M6", 27.624, 49.680], ["M6", 27.624, 54.000], ["M6", 27.624, 58.320], ["M6", 27.624, 62.640], ["M6", 27.624, 66.960], ["M6", 27.624, 71.280], ["M6", 27.624, 75.600], ["M6", 27.624, 79.920], ["M6", 27.624, 84.240], ["M6", 27.624, 88.560], ["M6", 27.624, 92.880], ["M6", 27.624, 97.200], ["M6", 27.624, 101.520], ["M6", 27.624, 105.840], ["M6", 27.624, 110.160], ["M6", 27.624, 114.480], ["M6", 27.624, 118.800], ["M6", 27.624, 123.120], ["M6", 27.624, 127.440], ["M6", 27.624, 131.760], ["M6", 27.624, 136.080], ["M6", 27.624, 140.400], ["M6", 27.624, 144.720], ["M6", 27.624, 149.040], ["M6", 27.624, 153.360], ["M6", 27.624, 157.680], ["M6", 27.624, 162.000], ["M6", 27.624, 166.320], ["M6", 27.624, 170.640], ["M6", 27.624, 174.960], ["M6", 27.624, 179.280], ["M6", 27.624, 183.600], ["M6", 27.624, 187.920], ["M6", 27.624, 192.240], ["M6", 27.624, 196.560], ["M6", 27.624, 200.880], ["M6", 33.024, 2.160], ["M6", 33.024, 6.480], ["M6", 33.024, 10.800], ["M6", 33.024, 15.120], ["M6", 33.024, 19.440], ["M6", 33.024, 23.760], ["M6", 33.024, 28.080], ["M6", 33.024, 32.400], ["M6", 33.024, 36.720], ["M6", 33.024, 41.040], ["M6", 33.024, 45.360], ["M6", 33.024, 49.680], ["M6", 33.024, 54.000], ["M6", 33.024, 58.320], ["M6", 33.024, 62.640], ["M6", 33.024, 66.960], ["M6", 33.024, 71.280], ["M6", 33.024, 75.600], ["M6", 33.024, 79.920], ["M6", 33.024, 84.240], ["M6", 33.024, 88.560], ["M6", 33.024, 92.880], ["M6", 33.024, 97.200], ["M6", 33.024, 101.520], ["M6", 33.024, 105.840], ["M6", 33.024, 110.160], ["M6", 33.024, 114.480], ["M6", 33.024, 118.800], ["M6", 33.024, 123.120], ["M6", 33.024, 127.440], ["M6", 33.024, 131.760], ["M6", 33.024, 136.080], ["M6", 33.024, 140.400], ["M6", 33.024, 144.720], ["M6", 33.024, 149.040], ["M6", 33.024, 153.360], ["M6", 33.024, 157.680], ["M6", 33.024, 162.000], ["M6", 33.024, 166.320], ["M6", 33.024, 170.640], ["M6", 33.024, 174.960], ["M6", 33.024, 179.280], ["M6", 33.024, 183.600], ["M6", 33.024, 187.920], ["M6", 33.024, 192.240], ["M6", 33.024, 196.560], ["M6", 33.024, 200.880], ["M6", 38.424, 2.160], ["M6", 38.424, 6.480], ["M6", 38.424, 10.800], ["M6", 38.424, 15.120], ["M6", 38.424, 19.440], ["M6", 38.424, 23.760], ["M6", 38.424, 28.080], ["M6", 38.424, 32.400], ["M6", 38.424, 36.720], ["M6", 38.424, 41.040], ["M6", 38.424, 45.360], ["M6", 38.424, 49.680], ["M6", 38.424, 54.000], ["M6", 38.424, 58.320], ["M6", 38.424, 62.640], ["M6", 38.424, 66.960], ["M6", 38.424, 71.280], ["M6", 38.424, 75.600], ["M6", 38.424, 79.920], ["M6", 38.424, 84.240], ["M6", 38.424, 88.560], ["M6", 38.424, 92.880], ["M6", 38.424, 97.200], ["M6", 38.424, 101.520], ["M6", 38.424, 105.840], ["M6", 38.424, 110.160], ["M6", 38.424, 114.480], ["M6", 38.424, 118.800], ["M6", 38.424, 123.120], ["M6", 38.424, 127.440], ["M6", 38.424, 131.760], ["M6", 38.424, 136.080], ["M6", 38.424, 140.400], ["M6", 38.424, 144.720], ["M6", 38.424, 149.040], ["M6", 38.424, 153.360], ["M6", 38.424, 157.680], ["M6", 38.424, 162.000], ["M6", 38.424, 166.320], ["M6", 38.424, 170.640], ["M6", 38.424, 174.960], ["M6", 38.424, 179.280], ["M6", 38.424, 183.600], ["M6", 38.424, 187.920], ["M6", 38.424, 192.240], ["M6", 38.424, 196.560], ["M6", 38.424, 200.880], ["M6", 43.824, 2.160], ["M6", 43.824, 6.480], ["M6", 43.824, 10.800], ["M6", 43.824, 15.120], ["M6", 43.824, 19.440], ["M6", 43.824, 23.760], ["M6", 43.824, 28.080], ["M6", 43.824, 32.400], ["M6", 43.824, 36.720], ["M6", 43.824, 41.040], ["M6", 43.824, 45.360], ["M6", 43.824, 49.680], ["M6", 43.824, 54.000], ["M6", 43.824, 58.320], ["M6", 43.824, 62.640], ["M6", 43.824, 66.960], ["M6", 43.824, 71.280], ["M6", 43.824, 75.600], ["M6", 43.824, 79.920], ["M6", 43.824, 84.240], ["M6", 43.824, 88.560], ["M6", 43.824, 92.880], ["M6", 43.824, 97.200], ["M6", 43.824, 101.520], ["M6", 43.824, 105.840], ["M6", 43.824, 110.160], ["M6", 43.824, 114.480], ["M6", 43.824, 118.800], ["M6", 43.824, 123.120], ["M6", 43.824, 127.440], ["M6", 43.824, 131.760], ["M6", 43.824, 136.080], ["M6", 43.824, 140.400], ["M6", 43.824, 144.720], ["M6", 43.824, 149.040], ["M6", 43.824, 153.360], ["M6", 43.824, 157.680], ["M6", 43.824, 162.000], ["M6", 43.824, 166.320], ["M6", 43.824, 170.640], ["M6", 43.824, 174.960], ["M6", 43.824, 179.280], ["M6", 43.824, 183.600], ["M6", 43.824, 187.920], ["M6", 43.824, 192.240], ["M6", 43.824, 196.560], ["M6", 43.824, 200.880], ["M6", 49.224, 2.160], ["M6", 49.224, 6.480], ["M6", 49.224, 10.800], ["M6", 49.224, 15.120], ["M6", 49.224, 19.440], ["M6", 49.224, 23.760], ["M6", 49.224, 28.080], ["M6", 49.224, 32.400], ["M6", 49.224, 36.720], ["M6", 49.224, 41.040], ["M6", 49.224, 45.360], ["M6", 49.224, 49.680], ["M6", 49.224, 54.000], ["M6", 49.224, 58.320], ["M6", 49.224, 62.640], ["M6", 49.224, 66.960], ["M6", 49.224, 71.280], ["M6", 49.224, 75.600], ["M6", 49.224, 79.920], ["M6", 49.224, 84.240], ["M6", 49.224, 88.560], ["M6", 49.224, 92.880], ["M6", 49.224, 97.200], ["M6", 49.224, 101.520], ["M6", 49.224, 105.840], ["M6", 49.224, 110.160], ["M6", 49.224, 114.480], ["M6", 49.224, 118.800], ["M6", 49.224, 123.120], ["M6", 49.224, 127.440], ["M6", 49.224, 131.760], ["M6", 49.224, 136.080], ["M6", 49.224, 140.400], ["M6", 49.224, 144.720], ["M6", 49.224, 149.040], ["M6", 49.224, 153.360], ["M6", 49.224, 157.680], ["M6", 49.224, 162.000], ["M6", 49.224, 166.320], ["M6", 49.224, 170.640], ["M6", 49.224, 174.960], ["M6", 49.224, 179.280], ["M6", 49.224, 183.600], ["M6", 49.224, 187.920], ["M6", 49.224, 192.240], ["M6", 49.224, 196.560], ["M6", 49.224, 200.880], ["M6", 54.624, 2.160], ["M6", 54.624, 6.480], ["M6", 54.624, 10.800], ["M6", 54.624, 15.120], ["M6", 54.624, 19.440], ["M6", 54.624, 23.760], ["M6", 54.624, 28.080], ["M6", 54.624, 32.400], ["M6", 54.624, 36.720], ["M6", 54.624, 41.040], ["M6", 54.624, 45.360], ["M6", 54.624, 49.680], ["M6", 54.624, 54.000], ["M6", 54.624, 58.320], ["M6", 54.624, 62.640], ["M6", 54.624, 66.960], ["M6", 54.624, 71.280], ["M6", 54.624, 75.600], ["M6", 54.624, 79.920], ["M6", 54.624, 84.240], ["M6", 54.624, 88.560], ["M6", 54.624, 92.880], ["M6", 54.624, 97.200], ["M6", 54.624, 101.520], ["M6", 54.624, 105.840], ["M6", 54.624, 110.160], ["M6", 54.624, 114.480], ["M6", 54.624, 118.800], ["M6", 54.624, 123.120], ["M6", 54.624, 127.440], ["M6", 54.624, 131.760], ["M6", 54.624, 136.080], ["M6", 54.624, 140.400], ["M6", 54.624, 144.720], ["M6", 54.624, 149.040], ["M6", 54.624, 153.360], ["M6", 54.624, 157.680], ["M6", 54.624, 162.000], ["M6", 54.624, 166.320], ["M6", 54.624, 170.640], ["M6", 54.624, 174.960], ["M6", 54.624, 179.280], ["M6", 54.624, 183.600], ["M6", 54.624, 187.920], ["M6", 54.624, 192.240], ["M6", 54.624, 196.560], ["M6", 54.624, 200.880], ["M6", 60.024, 2.160], ["M6", 60.024, 6.480], ["M6", 60.024, 10.800], ["M6", 60.024, 15.120], ["M6", 60.024, 19.440], ["M6", 60.024, 23.760], ["M6", 60.024, 28.080], ["M6", 60.024, 32.400], ["M6", 60.024, 36.720], ["M6", 60.024, 41.040], ["M6", 60.024, 45.360], ["M6", 60.024, 49.680], ["M6", 60.024, 54.000], ["M6", 60.024, 58.320], ["M6", 60.024, 62.640], ["M6", 60.024, 66.960], ["M6", 60.024, 71.280], ["M6", 60.024, 75.600], ["M6", 60.024, 79.920], ["M6", 60.024, 84.240], ["M6", 60.024, 88.560], ["M6", 60.024, 92.880], ["M6", 60.024, 97.200], ["M6", 60.024, 101.520], ["M6", 60.024, 105.840], ["M6", 60.024, 110.160], ["M6", 60.024, 114.480], ["M6", 60.024, 118.800], ["M6", 60.024, 123.120], ["M6", 60.024, 127.440], ["M6", 60.024, 131.760], ["M6", 60.024, 136.080], ["M6", 60.024, 140.400], ["M6", 60.024, 144.720], ["M6", 60.024, 149.040], ["M6", 60.024, 153.360], ["M6", 60.024, 157.680], ["M6", 60.024, 162.000], ["M6", 60.024, 166.320], ["M6", 60.024, 170.640], ["M6", 60.024, 174.960], ["M6", 60.024, 179.280], ["M6", 60.024, 183.600], ["M6", 60.024, 187.920], ["M6", 60.024, 192.240], ["M6", 60.024, 196.560], ["M6", 60.024, 200.880]]
