# Port buffers free for repair

# Release the port buffers that the strip fence kept from buffer removal
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr released
  }
}
puts "resize: released $released port buffers"
